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

LVS passes with no miss: the 18 M2 shapes that run r25's GDS lacked were the same extraction's
work, since its rewritten wires ended some M2 segments with a zero extension. DRC keeps one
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
   scan-shift     2580 shift cycles in Verilator on build/flow_cache/handoff/flow_cache.v, PASS

``make signoff-scan-shift`` itself stopped, because its input ``4_cts.v`` is not in run r27's
build folder (the tree stage's database was carried over from run r23 with ``make -o``, which
writes the netlist only when the stage runs).

Run r28: the same with the wire edit of commit 2676d33 (3 threads). The ECO stage re-encodes the
net's wire from DEF statements (``flow/wires.tcl``): the pin is now reached on its own M2 at
y 92.187 from the net's M3 at x 309.033, in place of the M2 jog on y 92.151 and the cut onto its
M1. The stage then runs ``flow/v1_pairs.py`` on its own DEF and fails on any pair left:

.. code-block:: text

   wire edit clknet_leaf_66_clk: 4 statements off, 3 on
   v1 pairs  0 under 23 nm after the wire edits
