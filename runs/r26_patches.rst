Runs r26 to r28, the router's patches kept through the ECO stage
================================================================

Question: sign-off's drc on run r25's GDS found 43,662 V1.M2.EN.2 markers, 5,697 corner-to-corner
spacings on M2 and M3 and a few more in seven rules that stock ASAP7 blocks do not break, and
lvs and drc both missed 18 M2 shapes of the database in the GDS. What causes them, and does the
routed database pass DRC and LVS once the cause is gone?

Diagnosis (read on run r25's databases and on a stock block of the flow):

- 300 V1.M2.EN.2 markers drawn at random from sign-off's ``drc/violations.txt`` were read in the
  GDS: every one is a VIA12 stacked under a VIA23 at the same point, whose M2 is only the two
  vias' 28 nm pads (5.0 nm beyond the cut on each side).
- The technology LEF gives M2 a minimum area of 0.000666 um2 and a minimum length of 37 nm, so the
  router must patch such a pad. ``write_def`` of run r25's ``5_2_route.odb`` holds 267,873 patch
  rectangles (``RECT`` in the routing statements), among them ``M2 ( 264645 97353 ) RECT ( 0 -9 23
  9 )`` on the first marker read; ``5_3_eco.odb`` and ``6_final.def`` hold none.
- The ECO stage called ``extract_parasitics`` in the session that then wrote ``5_3_eco.odb``.
  Extraction rewrites every wire of the session's database and drops the patches; the finish
  stage already wrote its database before extracting for that reason, but the ECO stage did not.
- The flow's stock gcd block (ORFS ``make`` on the platform, the stock design configuration, and
  its ``make drc`` with the kit's deck) routes with 507 patches and no stacked VIA12 and VIA23 at
  one point, and its deck report has no V1.M2.EN.2, M2.S.6 or M3.S.6 marker.

Fix (commit d4a8690): ``flow/extract.tcl`` extracts in a session of its own from a snapshot of the
database, and the ECO stage reads the SPEF back, so the database that it writes keeps every
patch.

Run r26: run r25's ``5_2_route.odb`` through the ECO stage and finish of commit d4a8690 (8
threads), then ``signoff run --only drc,lvs -j 8`` (configuration of commit d4a8690, beside the
ECO stage of run r27).

.. code-block:: text

   FAIL  lvs   7 of 8 items passed, 689 s
     fail pending/*: nothing fails under the pending row flow_cache:lvs: remove the row
   OPEN  drc   3 of 4 items passed, 2289 s
     fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances-both with
          a 5 nm M2 end-cap : 23nm' at (309.09, 92.17) in flow_cache; stock blocks have none
     note: the deck ran on 175 of the die's 875 windows
     note: 87020 markers lie in 15 rules that stock blocks break too, and are not judged

LVS passes with no miss: the 18 M2 shapes that run r25's GDS lacked are gone with the patches
kept (at the first of them, run r25's DEF had ended an M2 wire with a 3 nm segment of zero
extension; the rewritten wires of the extraction were not read further). DRC keeps one
marker of the 49,420 on the same 175 windows: V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3, M4.S.2 and
M2.S.2 are gone.

The one V1.S.2 marker lies on the clock net clknet_leaf_66_clk: the router reached the CLK pin of
an ICGx8DC (at 308.826 92.070, FS) by a cut onto the pin's M1 at x 309.105 that stands 4 nm by
18 nm from the pin's own V1 inside the cell, 18.4 nm corner to corner, where the deck wants 23 nm.
The technology LEF gives V1 only its 18 nm spacing, so the router cannot see the rule.
``flow/v1_pairs.py`` lists every routed VIA12 cut under 23 nm corner to corner from a cell's V1,
from the DEF and the kit's GDS: on run r26's final DEF it found 401,715 routed VIA12 cuts, 4,135
of them near a cell's V1, and this one pair on the whole die (it was seen to fail there).

Run r27: the same with the slew swap of commit 7ea0b9c (8 threads). After run r25's ECO stage, 4
pins on two nets stood over 320 ps at SS, each net driven by an RVT cell (an OR3x1 into a 54 um
wire, a BUFx5 into 14 loads over 80 um). The ECO stage now gives each such driver its next faster
flavour under the hold guard, which keeps every wire:

.. code-block:: text

   reports/eco.txt
   vt swap  setup -46.8 ps  hold 3.7 ps
   setup swap pass 1  283 cells  setup -12.6 ps  hold 3.7 ps
   setup swap pass 2  26 cells  setup 5.1 ps  hold 3.7 ps
   slew swap pass 1  4 pins over the limit  2 drivers swapped
   slew  0 pins over the limit

   reports/final_timing.txt: worst slack max 5.1, tns 0.0, worst slack min 4.9, tns 0.0, and
   no max slew section (no pin over the limit)

Own checks on run r27 (``make signoff-clock-report signoff-layout-checks signoff-four-state``,
commit 6565600, results in ``build/results``; ``make scan-shift`` on the hand-off netlist of
``make handoff``):

.. code-block:: text

   clock-report   pass, 748 s: after routing ss 324.0 ps insertion, 68.8 ps skew; ff 218.8 ps,
                  47.5 ps; after the tree ss 346.0 and 65.6, ff 243.0 and 51.7; CLOCK PASS
   layout-checks  pass: utilization_pct 51.64, slvt_pct 3.17, cells 128069, slvt_cells 4063,
                  pins 583, LAYOUT PASS
   four-state     pass, 73 s

``make signoff-scan-shift`` stopped, because its input ``4_cts.v`` is not in run r27's build
folder (the tree stage's database was carried over from run r23 with ``make -o``, which writes the
netlist only when the stage runs). ``make handoff`` on run r27, with the final database held by
``make -o``, did nothing: the folder copied from run r25 already held run r25's views, so the scan
shift then run on ``handoff/flow_cache.v`` read run r25's netlist, and no view of run r27 was
built.

Run r28: the same with the wire edit of commit 2676d33 (3 threads). The ECO stage re-encodes the
net's wire from DEF statements (``flow/wires.tcl``): the pin is now reached on its own M2 at
y 92.187 from the net's M3 at x 309.033, in place of the M2 jog on y 92.151 and the cut onto its
M1. The stage then runs ``flow/v1_pairs.py`` on its own DEF and fails on any pair left:

.. code-block:: text

   wire edit clknet_leaf_66_clk: 4 statements off, 3 on
   v1 pairs  0 under 23 nm after the wire edits

Sign-off of run r28's DRC and LVS (``signoff run --only drc,lvs -j 10``, commit 2676d33, beside
the full run below):

.. code-block:: text

   PASS  lvs   7 of 7 items passed, 831 s
   PASS  drc   3 of 3 items passed, 2290 s
     note: the deck ran on 175 of the die's 875 windows; --seed draws others
     note: 87020 markers lie in 15 rules that stock blocks break too, and are not judged

The routed picture (``make routed-picture`` on run r28's GDS) is committed as ``runs/routed.png``.

Full sign-off run on run r27 (``make signoff-flow_cache SIGNOFF_STEPS= SIGNOFF_RECORD=--record``,
that is ``signoff run signoff/flow_cache.toml -j 12 --record``, commit 6565600, with the
``flow_cache`` rows taken off the pending list). Its checks ran mostly one at a time: the STA runs
and their audits one mode and corner at a time on one thread, and the routing check one strip of
about 68 um at a time, each in 30 to 50 minutes. Its verdict, ``SIGNOFF FAIL: 26 passed; failed: drc, clocks``,
after about 3 hours 32 minutes; the results read from its log:

.. code-block:: text

   PASS  lock, design, bench, size, structure, placement, equiv, coverage, gatesim, mutants, rtl
   FAIL  drc          3 of 4 items passed, 2133 s   (rule/V1.S.2: the marker of run r26)
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed, 3131 s
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        69 of 69 items passed, 6776 s
   PASS  corners      14 of 14 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir, exceptions, constrained, sdc, goals
   PASS  routing      5 of 5 items passed
   FAIL  clocks       slew/func|capture|shift/TT: 67.255 ps (at most 60),
                      u_topcount/g_row[6].u_row.key[93]$_DFF_P_/CLK; 9 of 18976 pins over
   N/A   antenna (the kit has no antenna rules), rebuilt, frozen, levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   figures: setup_slack 5.106 ps, hold_slack 2.75 ps, power 157.35 mW, wire 1.5879e6 um,
            cell area 18,279 um2, die 85,167 um2

The ``runs/signoff.csv`` that this run wrote lay in the run's own clone of the repository, and
was lost with the machine before it was committed, so the committed file is still run r15's.
The clock-pin slew is read in ``runs/r29_rebuild.rst``.
Worst paths of ``slack``, read from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (path group
``clk``) and ``max_slew.rpt``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - worst slew (ps, limit 320)
   * - func
     - SS
     - +5.1
     - +24.0
     - 318.7
   * - func
     - TT
     - +157.2
     - +15.8
     - 298.4
   * - func
     - FF
     - +214.6
     - +4.4
     - 291.8
   * - capture, shift
     - SS
     - +1,466.7
     - +31.2
     - 318.7
   * - capture, shift
     - TT
     - +1,624.1
     - +16.1
     - 298.4
   * - capture, shift
     - FF
     - +1,712.5
     - +2.7
     - 291.8

The worst setup path in func at SS runs from ``u_pipeline/p6_dec[38]`` to
``u_pipeline/raw_state_q[10]`` (+5.1 ps, as in the
finish report). The worst hold path in func at SS runs from ``scan_in[12]`` through its port
buffer to the scan input of ``u_topcount/g_row[2].u_row.key[81]`` (+24.0 ps). The AHB-side
``path delay`` group (the configuration crossing's maximum delays) has +688.6 ps at SS.

The routing check passed 5 of 5 items at the end of the run. While it ran, its strip reports
(``routing/tile17*.rpt``) had shown 33 markers in its first strip (x below
68.5 um), 100 in the second (68.5 to 134.2 um) and 38 in the third: 115 end-of-line keep-outs on
M2 and M4, 26 metal spacings, 11 end-of-line spacings, 10 corner spacings and 9 minimum widths.
Against the patch rectangles of the final DEF, 31 of the 171 touch a patch on their layer, all 9
minimum widths among them (each is a patch, such as ``M3 ( 41085 105993 ) RECT ( -9 -29 9 -14 )``,
a 15 nm stub that abuts its via's pad). Two were read in the GDS: the metal spacing at 18.095
97.956 lies between two VIA23 pads of net u_pipeline/net32759 that one M2 wire of the same net
joins (17.496 to 18.131 um, one rectangle in the GDS); the end-of-line keep-out at 12.997 91.896 on
M4 lies between a 9 nm patch of u_pipeline/_005483_ and a VIA45 pad of u_pipeline/net32845 on the
next track, 24 nm away. The router's own checker (``drt::check_drc``) run on the flow's databases
of run r27 (``5_3_eco.odb`` and ``6_final.odb``) over boxes of 6 by 6 um and 4 by 4 um around
these two reports no marker, and over a box of 50 by 60 um around the first strip's markers it
reports 177, none at the places of sign-off's 27 in that box; the bare checker is known to report
false markers at its own tiles' edges. The check's verdict does not count these markers as misses; how it
judged them was not read before the machine was replaced. No route was made to clear them: a detailed route started on the routed database redid the track
assignment of all 1.2 million guides, which is a full route (about 2.5 hours at 38 GB), and it was
stopped.

Own checks and hand-off views on run r28 (commit 2676d33, results in ``build/results``):

.. code-block:: text

   clock-report   pass, 543 s: after routing ss 324.0 ps insertion, 68.8 ps skew; ff 218.8 ps,
                  47.5 ps; CLOCK PASS
   layout-checks  pass: utilization_pct 51.64, slvt_pct 3.17, cells 128069, slvt_cells 4063,
                  pins 583, LAYOUT PASS
   four-state     pass, 57 s
   make handoff   every view built from run r28's final database (the old views deleted first)
   scan-shift     2580 shift cycles in Verilator on run r28's handoff/flow_cache.v, PASS
