Run r30, clock gate copies halved by slew in the tree stage
============================================================

Question: sign-off's ``clocks`` failed on run r27 on 9 clock pins over 60 ps at TT, all below one
clock gate copy (``u_topcount/g_row[6].u_row.u_gate.icg_copy4``, 26 flops over 61.6 um), which
run r29's global route already put at 62.6 ps (``runs/r29_rebuild.rst``). Does halving the copies
with the slowest flop slew in the tree stage bring every gated clock net well under 60 ps, and
what does it cost the rest of the flow?

Setup: the machine was again new and empty, so the flow ran from synthesis in an empty build
folder at 12 threads: ``make place`` (commit 9179573's stages, unchanged), then a tree-only run of
``flow/cts.tcl`` (``CTS_STOP=tree``) with ``GATE_SLEW_SS`` set out of reach, to read the new
estimate without halving anything, then ``make final THREADS=12`` with ``GATE_SLEW_SS=55``.

The change (``flow/cts.tcl``, ``flow/clock_balance.tcl``): once the builder's tree, the SRAM
leaves and the root at the clock pin are in place, the clocks are propagated and the placement
parasitics estimated; every clock gate copy whose worst flop slew at SS is over ``GATE_SLEW_SS``
is halved along its longer side. The gate keeps one half and moves to its centre; a new copy,
named after it with ``_half``, takes the same clock leaf, enable and test enable, and drives the
other half from that half's centre. Branch balancing, detailed placement, the scan reorder and
the repairs follow as before.

Calibration on the tree
-----------------------

The tree-only run (``4_1_tree.log``) prints the 40 slowest copies by that estimate. It ranks them
differently from run r29's global route at TT:

.. list-table::
   :header-rows: 1

   * - copy
     - SS, placement, tree (ps)
     - TT, global route, run r29 (ps)
   * - ``u_topcount/u_report.g_row[6].u_gate.icg_copy6``
     - 62.8 (first)
     - 49.5 or less
   * - ``u_topcount/u_report.g_row[9].u_gate.icg_copy7``
     - 62.1
     - 49.5
   * - ``u_topcount/g_row[6].u_row.u_gate.icg_copy7``
     - 61.8
     - 53.0
   * - ``u_topcount/g_row[6].u_row.u_gate.icg_copy4``
     - 59.9 (fifth)
     - 62.6 (first)
   * - ``u_topcount/g_row[5].u_row.u_gate.icg_copy6``
     - 58.7
     - 49.6
   * - ``u_pipeline/g_stage_gate[8].u_gate.icg_copy24``
     - 57.3
     - 56.0

So the placement estimate at SS reads the failing copy below the TT figure of the global route,
and cannot single it out; but every copy over 49 ps on run r29's global route reads 57.3 ps or
more here. ``GATE_SLEW_SS`` is therefore 55, which takes all of them and the copies close behind.

Clock tree
----------

``4_cts.log``: 21 of 663 copies halved over 55 ps at SS, the worst copy then at 55.4 ps. The tree
report before repair (``reports/cts_tree.txt``) reads a latency of 166.7 to 338.9 ps on rising
edges and 177.5 to 353.5 ps on falling edges at SS on placement parasitics; the repairs inserted
224 buffers for 62 slew violations, removed 28 buffers, inserted 16 for setup and 3,464 hold buffers
on 4,157 hold endpoints (run r29: 4,877), and ended at -6.1 ps setup and -6.0 ps hold
(``reports/cts_timing.txt``), 42,386 um2 of cells at 51%. The scan reorder fed 17,980 of 18,974
scan inputs from the same leaf (run r29: 18,000).

Global route
------------

``5_0_groute.log``: 1,872,263 um (run r29: 1,861,910), no overflow on any layer.
``scripts/gate_slew.tcl`` on ``5_0_groute.odb`` (``PAR=grt``, TT, 2 threads), the same estimate
that read 62.6 ps on run r29, now finds 684 gated nets, the worst at 47.8 ps:

.. code-block:: text

   47.8 ps  27 sinks  55.6 um  clk-in 30.7  u_topcount/u_report.g_row[13].u_gate.icg_copy7
   47.0 ps  14 sinks  67.5 um  clk-in 50.2  u_topcount/u_report.g_row[10].u_gate.icg
   44.6 ps  27 sinks  57.2 um  clk-in 30.1  u_topcount/g_row[15].u_row.u_gate.icg_copy7
   43.0 ps  27 sinks  54.3 um  clk-in 30.4  u_topcount/g_row[14].u_row.u_gate.icg_copy7
   42.3 ps  14 sinks  66.0 um  clk-in 47.3  u_topcount/g_row[10].u_row.u_gate.icg

Run r27's sign-off read the failing pins 4.7 ps above run r29's global-route estimate of their
net (67.3 against 62.6 ps); the same step on 47.8 ps leaves about 7 ps under the limit. Sign-off
judges the routed, extracted slew; that is read below once the route exists.

Global-route repairs and detailed route
---------------------------------------

``5_1_grt.log``: 624 buffers in 336 nets and 66 resized for slew, 2,132 setup endpoints with 1,504
cells resized (1,416 by Vt), 14 buffers and 4 clones, 3,306 hold buffers on 3,310 hold endpoints.
Setup ends at +9.6 ps on global-route parasitics (run r29: +29.3 ps), hold at +12.5 ps
(``reports/grt_timing.txt``); the repair stops short of its 40 ps margin on 84 endpoints. The worst
is the enable of ``u_topcount/g_row[7].u_row.u_gate.icg_copy2``, launched by
``u_pipeline/table_state[108]`` behind a gated pipeline leaf and a pad at 298 ps, and captured at
the gate's clock pin at 202 ps, with 71 ps of clock-gating setup time at SS: the known case of
the top-count enables launched a sub-tree late. The next endpoints, from +24 ps, are the
pipeline paths that run r29 had too.

``5_2_route.log``: the router ends with no violation after 12 passes (53,505, 11,037, 8,516, 341
and 9 after passes 0 to 4, then 3 and 1 through the stubborn-tile passes, and 0), in 1 hour 0
minutes at 12 threads, 37.2 GB peak. Stage times on this machine, from the databases' clock
times: synthesis through placement 11 minutes, the tree 11 minutes, global route 20, its repairs
19, detailed route 66 minutes (run r29 on the previous machine: 24, 29, 31, 29 and 133 minutes).

Clock gates after routing
-------------------------

``scripts/gate_slew.tcl`` with ``PAR=spef`` on the routed database and the ECO stage's extraction
of it (before any ECO change), at TT: 684 gated nets, the worst at 58.6 ps,
``u_topcount/u_report.g_row[10].u_gate.icg`` (14 flops over 67.5 um, 47.0 ps at global route), the
next at 46.2 ps. The net that run r27 failed on is split, and no gated net is over 60 ps in this
estimate, but the worst keeps only 1.4 ps, and run r27's sign-off read its failing net 4.7 ps
above the global-route estimate. Sign-off's ``clocks`` has not read this route, because the ECO
stage below stops before a final database exists.

ECO stage
---------

The first ECO run stopped at the wire edit of commit 2676d33: the edit names statements of run
r25's route of ``clknet_leaf_66_clk``, which this route does not have. An edit now belongs to the
route it was written on: where none of its statements stand it is left out and logged, where only
some stand the stage fails, and the V1 pair check judges the route in every case.

The second run (``reports/eco.txt``):

.. code-block:: text

   vt swap  setup -27.9 ps  hold -0.9 ps
   setup swap pass 1  274 cells  setup 4.7 ps  hold -0.9 ps
   setup swap pass 2  10 cells  setup 5.3 ps  hold -0.9 ps
   hold swap pass 1  0 cells  setup 5.3 ps  hold -0.9 ps
   slew swap pass 1  16 pins over the limit  1 drivers swapped
   slew swap pass 2  16 pins over the limit  1 drivers swapped
   slew swap pass 3  16 pins over the limit  0 drivers swapped
   slew  16 pins over the limit
   wire edit clknet_leaf_66_clk: none of its 4 statements on this route, left out
   v1 pairs  2 under 23 nm after the wire edits

and the stage fails on the two V1 pairs, so no ``5_3_eco.odb`` or final database exists. Each
miss was read on the routed database with the same extraction (a separate STA session, SS and FF):

- Setup: met, +5.3 ps after 284 Vt swaps, from -27.9 ps routed (run r29: -46.8 to +5.1 ps).
- Hold: -0.9, -0.7 and -0.6 ps at FF on three scan inputs, worst ``scan_in[6]`` through a hold
  buffer (``HB1xp67_ASAP7_75t_R``) and its port buffer (``BUFx4_ASAP7_75t_R``) to
  ``u_pipeline/p5_load_key[65]``. Both cells are RVT already and the capturing register keeps its
  flavour, so the Vt swap has no move; a hold buffer needs a new route.
- Slew: 16 pins over 320 ps at SS, all the test-enable pins (``SE``) of top-count clock gate copies,
  346.6 ps worst. The 13 worst hang on one net, ``net42565``, driven by a resizer buffer
  (``load_slew42567``, ``BUFx24_ASAP7_75t_R``) into 45 ``ICGx8DC`` enables over 41.0 by 33.7 um.
  The last slew repair after global routing found one violating net (``5_1_grt.log``), so the
  global-route estimate held these pins within the limit less its 20% margin; the routed wire
  takes them 26.6 ps over. The test enable fans out to every gate copy; whether the halved copies
  are among the 45 was not read.
- V1 pairs: two pin access cuts under 23 nm from a cell's own V1, both on the clock pin of an
  ``ICGx8DC`` (``u_topcount/u_key_gate.icg_copy4`` on ``clkpad_82_net`` at 262.612 95.724, and
  ``u_topcount/g_row[14].u_row.u_gate.icg_copy3`` on ``clknet_leaf_78_clk`` at 282.160 67.644), as
  was run r26's single pair, which sign-off's drc read as its V1.S.2 marker.

Outcome
-------

The halving takes the clock gate that failed sign-off's ``clocks`` from 62.6 ps to 47.8 ps at
global route, and no gated net reads over 60 ps after routing in the flow's estimate (58.6 ps
worst, a thin margin). The route converges (0 violations, 1 hour) and setup is met after the
ECO stage, but the route brings three misses that the ECO stage cannot mend without new wires: 3
hold endpoints on scan inputs (-0.9 ps), 16 clock-gate test-enable pins over the slew limit
(346.6 ps), and 2 V1 pairs at ICGx8DC clock pins. The next attempt needs a tree stage that buffers
the gates' test enables by distance, a hold margin on the scan input ports, and a pin access that
keeps clear of the ICGx8DC's own V1 (or a wire edit for each pair), then a route and a full
sign-off run. Until then ``GATE_SLEW_SS`` is off by default, so that ``make`` rebuilds run
r28's final database (whose ECO stage passes); run r30 is ``make final GATE_SLEW_SS=55``.

The clock pin of ``ICGx8DC_ASAP7_75t_SL`` (read in the kit's LEF and GDS, not changed): the pin is
M1 drawn in fifteen rectangles, joined by an M2 strap through six V1 cuts, all in the LEF, and the cell's GDS
draws the same cuts. The router lands its own V1 on an M1 piece of the pin, where it keeps the
LEF's 18 nm from the pin's cuts; the layout deck asks 23 nm corner to corner where both cuts carry
5 nm M2 end-caps (V1.S.2). All three pairs found so far (run r26's and these two) are of that
kind, at this cell's clock pin. A V1 obstruction around each of the pin's own cuts, added to the
database before the detailed route, would make the router keep the deck's distance for every
gate; it is not written or tried.
