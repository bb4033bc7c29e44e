Runs r34t, r35 and r36: clock trim, SRAM pin-edge keep-outs and the state drains
=================================================================================

Sign-off checks on run r34
--------------------------

``signoff run signoff/flow_cache.toml --only logic,timing,layout,decks -j 8 --out
build/signoff/r34-probe`` read run r34's final database (commit 972b303's configuration). A run
with ``--only`` is no sign-off, and the function checks were left out, since ``test=bank_pair``
still failed on that RTL. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL flow_cache (not signed off): 17 passed; failed: ir, clocks; open: routing, slack

   PASS  size, structure, equiv, grid, rtl, crossings, lvs, placement, drc, power, macros,
         electrical, parasitics, corners, sdc
   FAIL  ir           2 of 3 items passed, 4009 s
         fail pending/*: nothing fails under the pending row flow_cache:ir: remove the row
   FAIL  clocks       23 of 24 items passed, 6794 s
         fail port_skew/func/SS/clk: 0.057344 ns (at most 0.05), u_pipeline/u_buffer_key_copy/q[6]$_DFF_P_/CLK
         at 0.3346, mean 0.2773; 4 of 18871 port registers over
   OPEN  routing      4 of 5 items passed, 7835 s
         fail rules/Metal_Spacing/M2: 1 ... inst:u_export/u_queue.u_macro and
         u_export/u_queue.macro_read_data[207] at 289.001 16.821 um
   OPEN  slack        66 of 69 items passed, 4317 s
         fail hold/func/FF: -0.002677 ns (at least 0), scan_in[2] to
         u_pipeline/g_compare[0].u_key_copy/q[20]$_DFF_P_/SI; 2 of 60764 endpoints miss

The grid of commit a4a9ee0, routed for the first time in run r34, passes static IR drop: 1.60% on
VDD (11.2 mV) and 1.54% on VSS (``ir/VDD.log``, ``ir/VSS.log``), against run r32's 3.21% and
3.02%. The ``flow_cache:ir`` pending row is removed. The clock port skew and the router violation
are the faults below, and the hold miss is the one the finish report read.

Clock trim (run r34t)
---------------------

The latest sinks of run r34's tree lie behind the balance's pad buffers (``BUFx2_ASAP7_75t_L``).
A pad was counted at 35 ps, but on a slow input slew it took up to 47 ps after the tree and up to
109 ps with its input wire after routing (``clkpad_404``, fed by a tree buffer of 11 loads at
70.7 ps slew), so the branches it reached overshot the latest sink. The tree stage's balance ended at 350.3 ps, the stage itself
at 360.0 ps, and routing spread the sinks from 264.8 to 362.0 ps at SS.

``clock_vt_trim`` (``flow/clock_balance.tcl``, commit ab62e73) gives the clock buffer nearest above
each sink outside a window a faster or slower flavour, where the rest of that branch stays inside
the window, and reads the arrivals again after each round. A flavour swap keeps the footprint, so
a routed tree keeps its wires. The tree stage and the ECO stage run it with a window of 272 to
338 ps at SS. Run r34t is run r34's detailed route through the ECO stage and finish of commit
ab62e73 in a folder of its own, at 4 and 3 threads:

.. code-block:: text

   clock trim: round 1, sinks 264.8 to 362.0 ps, 308 over 338 ps and 665 under 272 ps
   clock trim: round 2, sinks 269.2 to 354.5 ps, 17 over 338 ps and 112 under 272 ps
   clock trim: round 3, sinks 272.0 to 343.0 ps, 7 over 338 ps and 1 under 272 ps
   clock trim: round 4, sinks 272.0 to 337.5 ps, 0 over 338 ps and 0 under 272 ps

.. list-table::
   :header-rows: 1

   * - After routing
     - Run r34
     - Run r34t
   * - Insertion and skew at SS (``make clock-report``'s script)
     - 362.0 ps, 97.2 ps
     - 337.5 ps, 65.5 ps
   * - Insertion and skew at FF
     - 235.9 ps, 62.4 ps
     - 233.3 ps, 59.5 ps
   * - Setup and hold in the finish report
     - +5.5 ps, -2.6 ps
     - +5.6 ps, +0.1 ps

The 129 swaps also took the ECO stage's hold from -9.0 to -6.4 ps before its hold swaps, which then
ended at -0.1 ps on the stage's extraction. No sign-off check read run r34t.

SRAM pin edges
--------------

Runs r31 and r34 each left one router violation at the export SRAM, a VIA23 on the last M3 track
beside the pin edge (x 288.981 um, 27 nm from the macro), whose M2 pad stands 13 nm from the
macro's M2 obstruction. ``macro_keepouts_add`` (``flow/v1_keepouts.tcl``) puts a V2 obstruction
over the 45 nm beside each SRAM's pin edge for the detailed route, Rev B's route and the ECO
stage's round, and removes it before the database is written. The global route's hold margin
goes from 17 to 22 ps, since run r34's route took up to 19 ps of hold slack.

State drains
------------

A drain for every state macro (commit 7db0d16, 18 entries and a hold at 11) ran the crowded-hits
phase with no stall on seeds 1 to 40, but synthesized to 41,008 um\ :sup:`2` with the macros
against 39,187 (130,358 cells against 114,807), from its eight 128-bit data selects. Run r35 took
it from synthesis: 54.7% estimated utilization at the floorplan, a tree of 294.0 to 337.9 ps at
SS after the trim (5 swaps), and a global route of 2,135,881 um with no overflow (29.90% usage,
run r34 1,895,529 um and 26.50%). It was stopped in the global-route repairs, since the fixed
outline takes only about 700 um\ :sup:`2` more synthesized area than commit 972b303 within the
utilization band.

Two drain ports per bank half (commits 9326336 to b5b8e14) choose their macros each cycle and
never aim at one macro together, with port 0 on the even entries and port 1 on the odd, so each
data select is 9 to 1. On the bench, with ideal clocks and no wires at SS:

.. list-table::
   :header-rows: 1

   * - Commit
     - Area with macros (um\ :sup:`2`)
     - Cells
     - Crowded-hits stalls, seeds 1 to 40
     - ``in_ready_q`` slack (ps)
   * - 972b303 (one staged drain per half, 17 entries)
     - 39,187
     - 114,807
     - 11 to 105
     - 153.7
   * - 1a42103 (a drain per macro, 18 entries)
     - 41,008
     - 130,358
     - 0
     - 181.7
   * - b5b8e14 (two drains per half, 18 entries)
     - 39,706
     - 119,916
     - 0
     - 204.0

The bench passes every run on commit b5b8e14, and 48 flows in one state macro run at 0.643 to
0.748 descriptors per cycle.

Run r36
-------

Run r36 is commit b5b8e14 (the two state drains) from synthesis with the flow of commit ab62e73,
at 12 threads: 119,916 synthesized cells, 52.8% estimated utilization at the floorplan. The tree
stage's balance ended at 293.3 to 335.7 ps and the trim had nothing to change (286.2 to 336.3 ps
at SS on the stage's last parasitics), with -33.6 ps setup and +10.9 ps hold after its repairs
(``reports/cts_timing.txt``). Global route: no overflow, 1,931,137 um, 27.00% usage.

The global-route repairs took setup from -46.8 ps (6,541 endpoints under the 40 ps margin) to
+1.5 ps and inserted 3,756 hold buffers, but left -13.7 ps of hold at FF on one clock gate's test
enable (``u_pipeline/g_stage_gate[8].u_gate.icg/SE``, RSZ-0064), from ``scan_en``, which the
mission mode now times (``reports/grt_timing.txt``). Seven delay cells went on scan inputs.
The worst paths after the tree ran from a staged entry select of a state drain port to the state
macros' write data:

.. code-block:: text

   u_pipeline/u_state_buffer.staged_entry[55]$_DFFE_PN_/QN   86.9   480.6
   place36156/Y (BUFx3)                                      72.2   552.8
   u_pipeline/place36153/Y (BUFx5, 17 loads)                133.8   686.6
   u_pipeline/place36149/Y (BUFx5, 20 loads)                116.3   802.9
   u_pipeline/place36148/Y (BUFx2, 10 loads)                 98.7   901.6
   ... OA222, OR4, OR2, OA21
   u_pipeline/g_way[0].g_bank[1].u_state_ram.u_macro/wd_in[22]     1323.3   -51.3 slack

(tree-stage database, placement parasitics without the clock wire setting, so 18 ps worse than
the stage's own report). Each select bit loads its entry's 128 data bits. Commit 6fdbd1f gives
each drain port four copies of its select, each loading 32 bits and each a module of its own so
that synthesis keeps them apart, with an assertion that the copies equal the select. The bench
passes all twelve runs on it. Run r36 was stopped 35 minutes into its detailed route (pass 0 at
50%, 33,918 violations, 39.6 GB), and run r37 builds commit 6fdbd1f from synthesis. It had not
reached the detailed route when these records were written.

