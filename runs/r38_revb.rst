Run r38, Rev B: ECO stage, a split clock leaf, finish and sign-off
===================================================================

Rev B's detailed route on run r38's database (``runs/r38_eco_round.rst``, 0 violations) through the
ECO stage and finish, built by ``make revb THREADS=12 -o build/flow_cache/5_3_eco.odb`` (the ``-o``
holds Rev A's ECO database, which the ECO stage's new lines would otherwise have made again; see
"Rev A" below). Figures are from the stage's own report (``reports/eco.txt``), the finish report,
the project's checks and sign-off, as named.

First pass: no round, and the clock misses its insertion limit
--------------------------------------------------------------

With the ECO stage of commit b692591 the first session trimmed 147 clock buffers, took setup from
-40.2 ps to +5.6 ps by 162 Vt swaps and cleared 15 slew pins by swapping 5 drivers; the route had
left no violation, so no round ran. The finish report read +5.6 ps setup and +8.9 ps hold.
``make clock-report-revb`` then failed:

.. code-block:: text

   corner    insertion ps   skew ps   sinks  SRAMs
   ss               352.5      80.5   19394     17
   ff               247.9      72.9   19394     17
   MISS ss: insertion delay 352.5 ps is over 350 ps (u_pipeline/u_state_buffer.entry_data[988]$_DFFE_PP_/CLK)
   MISS ss: skew 80.5 ps is over 80 ps (...entry_data[252]$_DFFE_PP_/CLK to ...entry_data[988]$_DFFE_PP_/CLK)
   CLOCK FAIL

The trim's own log had read the same: ``sinks 272.0 to 352.5 ps, 16 over 338 ps``, with no faster
flavour left above them. All 16 late sinks hang, each behind its pad buffer, on one leaf,
``clkbuf_leaf_153_clk_regs``. The late clock path at SS (hold report, capture side):

.. code-block:: text

    30   37.7   40.7   27.5  289.0 ^ clkbuf_leaf_153_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
               114.5   36.6  325.6 ^ clkpad_2897/A (BUFx2_ASAP7_75t_SL)
     1    0.6   14.5   26.8  352.4 ^ clkpad_2897/Y (BUFx2_ASAP7_75t_SL)

36.6 ps of wire and a 114.5 ps slew between the leaf and its far pads. In Rev A the leaf stood at
(215.8, 203.3) um, above the upper macro row, with its 30 loads in a box of about 10 by 4 um around it. Rev
B's outline step places the band above that row again by global placement, and it put the leaf at
(182.9, 173.6) um and its loads in the two channels on either side of the state SRAMs of way 2
bank 1 and way 3 bank 0 (x = 174 to 190 um and 224 to 241 um), 49 by 29 um apart.

``make revb-compare`` failed on the same database, on four hold buffers that the global-route
stage's repair had resized from HB1xp67 to BUFx2: the script took each cell's name before its drive
strength as its function. Both are buffers (Y = A), which the requirements allow to change, and
commit 01fa728 gives buffers and hold buffers one function; its bad pair gains an HB1xp67 to BUFx2
(not a miss, which the old script reported) and an HB1xp67 to INVx1 (a miss).

A full sign-off run of that database was started and stopped after 26 minutes, to free the machine
for the round's route. By then it had passed lock, design, bench, size, structure, equiv, coverage,
frozen, crossings, grid, gatesim, lvs, mutants, drc (161 of 805 windows) and rtl; that database is
superseded and those results are not counted below.

The clock leaf split
--------------------

Commit 16cb32a adds to the ECO stage: after the trim, a leaf buffer that drives a sink over the
trim window (338 ps), directly or through the sink's pad buffers, and whose loads spread over more
than 20 um, starts a repair round, and the round splits it in two by the places of its loads. The
cut along the wider side is the one that leaves the smaller larger extent of the two groups; the
buffer keeps the group whose centre lies nearer to it, and a copy of it on the same input net, at
the centre of the other group, drives that group. A trial on the final database (2 threads, no
route) cut leaf 153's loads into 11 at the west channel and 19 at the east one, and the legalizer
put the copy 4.9 um from the point that it was given.

The round, from the same route:

.. code-block:: text

   clock leaves  1 buffers drive a sink over 338 ps and loads over 20 um apart: clkbuf_leaf_153_clk_regs
   session 1  setup 5.6 ps  hold 8.9 ps  0 pins over the slew limit
   clock leaf split  clkbuf_leaf_153_clk_regs: eco_clock_leaf_1_1 drives 19 of its loads at (225.5, 185.6)
   round 1  eco_clock_leaf_1_1 (BUFx12f_ASAP7_75t_SL) at (226.1, 181.7)
   round 1  11 cells new, moved or resized, 81 cells beside them
   round 1  141 nets rerouted

The round's ``repair_design`` also put in ten BUFx2 (``wire58271`` to ``wire58280``), on its own
wire estimate, as run r38's Rev A round did.

The round's route, at 12 threads with the session's timing data loaded as in Rev A's round, was
killed by the kernel out of memory (``anon-rss:48976976kB``). Commit 8b3a5a4 reads the timing data
in that session only for a repeated route after DRT-1231, and runs the route at
``ECO_ROUTE_THREADS`` (8). The route then ran by hand with the recipe's command and environment,
from the round database that the stage's first session had written with the same ``flow/eco.tcl``:
38 min 9 s (4 h 30 min of CPU), violations 884, 63, 28, 1, 1, 0 by pass, 1,690,326 um, and a peak of
46,382 MB by the router's own count (43.6 GB sampled every 30 s). The second session ran the same way, and
finish by make.

Second session and finish
-------------------------

.. code-block:: text

   clock trim: round 1, sinks 272.1 to 328.1 ps, 0 over 338 ps and 0 under 272 ps
   session 2  setup 5.4 ps  hold 0.1 ps  0 pins over the slew limit
   v1 pairs  0 under 23 nm after the wire edits

The finish report read +5.4 ps setup and +6.2 ps hold. In the second session the trim changed no
buffer and one driver took a faster flavour for two slew pins.

``make clock-report-revb`` passed on the final database:

.. code-block:: text

   after Rev B's routing
   corner    insertion ps   skew ps   sinks  SRAMs
   ss               328.1      56.0   19394     17
   ff               222.8      47.6   19394     17
   CLOCK PASS

``make revb-compare`` (commit 01fa728) passed: 27,166 of 142,438 standard cells moved (19.07%),
1,194 resized, 5,164 added and none removed, taps 12,383 to 11,671, no macro moved, and the 93
north pins kept their order and x positions on the new edge.

``scripts/layout_report.tcl`` on Rev B's ECO database, run by hand, reads 19,795.8 um2 of cells,
340.3 um2 of taps and 24,027.8 um2 of macros on a core of 75,009.0 um2: 58.88% utilization, against
the 55% that the strip was sized for (before fill; SLVT 4,484 of 147,602 cells, 3.04%). No make
target checks Rev B's utilization.

``make scan-shift`` on Rev B's hand-off netlist with Rev A's chain list (``signoff-scan-shift-revb``)
flushed all 16 chains with no mismatch in 2,648 shift cycles (PASS, 177 s).

Hold in sign-off's modes
------------------------

The ECO stage judges hold in the flow's view of the mission mode (``constraints/func.sdc`` with
``scan_pins_free``, so that test_mode stays live) and read +0.1 ps. A probe with only FF timing
loaded, each mode's SDC read as sign-off reads it and the final SPEF, read on Rev B:

.. code-block:: text

   func     u_pipeline/u_flop_key_copy/q[46]$_DFF_P_/SE         -1.69
   capture  u_core_reset.first_stage$_DFF_PN0_/RESETN           -16.19
   capture  u_core_reset.second_stage$_DFF_PN0_/RESETN          -13.47
   shift    worst endpoint                                        +5.04

The same probe on Rev A's run r38 read +3.33 ps in the mission mode, as sign-off's slack did
(+3.3 ps), and +2.35 ps in capture mode, where sign-off read +0.9 ps. Both misses are inputs timed
against the clock's mean arrival (``at_mean_arrival``), whose reference register in Rev B's capture
path arrives at 153.2 ps at FF against Rev A's 170.5 ps, and the rst_n input buffer ``input231``
is SLVT in Rev B (RVT in Rev A), 8.4 ps faster:

.. code-block:: text

   Rev A   rst_n 191.8  input231 (BUFx2 R)  215.1  place36630 230.0  RESETN 230.2  required 227.8   +2.4
   Rev B   rst_n 175.9  input231 (BUFx2 SL) 190.8  place36630 205.7  RESETN 205.8  required 221.9  -16.2

Commit 7c87402 adds this view to the ECO stage (``flow/mode_hold.tcl``): an endpoint under 2 ps in
any mode starts a round, which puts a chain of HB1xp67 cells ahead of it, one for each 12 ps that
it lacks of 5 ps (one takes 14.3 ps at FF, the mean of 400 of Rev A's). Run on a copy of Rev B's
route at 4 threads, through the round's global route only, its first session read:

.. code-block:: text

   mode hold  func  2 endpoints under 2.0 ps at FF, worst -1.6 ps
   mode hold  capture  2 endpoints under 2.0 ps at FF, worst -16.3 ps
   mode hold  shift  2 endpoints under 2.0 ps at FF, worst -5.4 ps
   mode hold  u_pipeline/u_flop_key_copy/q[46]$_DFF_P_/SE at -1.6 ps: 1 HB1xp67 ahead of it at (143.4, 53.9)
   mode hold  u_pipeline/p7_key[27]$_DFF_P_/SE at 1.9 ps: 1 HB1xp67 ahead of it at (183.6, 32.9)
   mode hold  u_core_reset.first_stage$_DFF_PN0_/RESETN at -16.3 ps: 2 HB1xp67 ahead of it at (181.8, 115.7)
   mode hold  u_core_reset.second_stage$_DFF_PN0_/RESETN at -13.6 ps: 2 HB1xp67 ahead of it at (182.2, 115.4)
   round 1  17 cells new, moved or resized, 115 cells beside them
   round 1  206 nets rerouted

Its detailed route, second session and finish have not run, and the database signed off below was
made without it. The probe and this view read the flow's own extraction; sign-off extracts each
corner itself, and read the removal miss as -3.1 ps and no miss in the mission mode (below).

Sign-off
--------

A full sign-off run read the final database (``make signoff-flow_cache_revb
SIGNOFF_RECORD=--record``, commit 8b3a5a4, 6,246 s), and it wrote Rev B's rows of
``runs/signoff.csv``:

.. code-block:: text

   FAIL  slack        67 of 69 items passed, 3337 s
           fail removal/capture/FF: -0.003065 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.003412 ns in all
           fail removal/shift/FF: -0.003065 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.003412 ns in all
   FAIL  clocks       21 of 24 items passed, 5498 s
           fail slew/func/TT: 103.4 ps (at most 60), u_config/u_target.answer_data[26]$_DFFE_PP_/CLK; 51 of 19481 pins over
           fail slew/capture/TT: 103.4 ps (at most 60), ...
           fail slew/shift/TT: 103.4 ps (at most 60), ...
   SIGNOFF FAIL flow_cache_revb (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Passed among the 27: frozen, placement, equiv, rtl, gatesim, electrical (19 of 19; worst data
slew 0.319 ns at SS against 0.32), routing (0 violations, shorts and opens on 150,165 nets), drc
(3 of 3), lvs (7 of 7), ir (1.46% on VDD, 1.40% on VSS), grid, macros, crossings, power (159.4 mW)
and the function checks. Setup is +5.4 ps at SS and hold in the mission mode +6.2 ps at FF; both
misses are Rev B's only.

The removal miss is the one that the probe above found, smaller on sign-off's own FF extraction,
whose reference register for the inputs (``u_topcount/g_row[8].u_row.key[10]``, 166.3 ps) differs
from the probe's; sign-off's mission mode has no miss at the scan enable pin. The clock-pin slew
miss lies on ``clkbuf_leaf_168_clk_regs``: in Rev A its 30 loads stood in a box of 41 by 20 um at
the top of the die (x = 166 to 207 um, y = 222 to 242 um), within the strip, and in Rev B in one of
77 by 65 um (x = 132 to 209 um, y = 151 to 216 um), after the outline step moved the strip's cells
and spread the band. The leaf split acts only where a sink is over 338 ps of insertion, and none of
these is. Both are listed in ``signoff/pending``, with Rev B's utilization.

Build notes
-----------

A ``make clock-report-revb`` and a ``make signoff-revb-compare signoff-scan-shift-revb`` started
side by side wrote Rev B's outline stamp at the same time, and the first then made Rev B's outline
step again and started its global-route stage, which was stopped within a minute. The outline
step's new database holds every standard cell at the place, orientation and name of the one
before (a dump of both compared equal), and the later databases were dated after it again. One
make at a time runs in a build folder since.

A later make of ``signoff-scan-shift-revb`` started Rev A's tree stage, since commit 16cb32a had put
the leaf split's procedures in ``flow/clock_balance.tcl``, which the tree stage's stamp reads. It
was stopped before it wrote a database. The chain list that it had written equals run r38's (the
same SHA-256 as in the stamp of Rev A's ``scan-shift`` result), commit 45b665e moves the procedures
to ``flow/clock_leaves.tcl``, and Rev A's databases from the tree stage to the detailed route were
dated after the restored stamp again.

Rev A
-----

The ECO stage's new lines change the content stamp of Rev A's ECO stage too, so ``make`` at commit
8b3a5a4 or later makes Rev A's ECO database again; that was not run. Rev A's database is run r38's,
made by the ECO stage of commit 587f08d. In both of its sessions the trim left no sink over 338 ps
(``sinks 260.8 to 329.2 ps, 0 over 338 ps`` and ``271.9 to 329.1 ps, 0 over 338 ps``, read from
its logs), so the leaf split would not act there, and its round route ran at 11 threads with the
timing data loaded.
