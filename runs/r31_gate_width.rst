Run r31, the halved tree with test-enable buffers, scan-input hold margin and V1 keep-outs
=========================================================================================

Question: run r30's halved tree took the failing clock gate under the clock-pin slew limit, but
its ECO stage failed on three misses that need new wires (``runs/r30_gate_halve.rst``): 2 V1
pairs at ICGx8DC clock pins, 16 clock-gate test-enable pins over the 320 ps slew limit, and
-0.9 ps of hold on three scan inputs. Does a flow with a fix at the cause of each, and a bound on
the width of each gated net, reach a final database with none of them?

Setup: the machine was again new and empty, so the flow ran from synthesis in an empty build
folder at 12 threads (``make place``, then ``make final``), with the stages of commit 9dc9d37
through finish. The ECO stage was then run again with a repair round (commits e0d3660 and
34e9d0b), which was stopped; ``ECO_ROUNDS`` is 0 by default again, so that ``make`` rebuilds the
final database below, the one that sign-off read.

The changes
-----------

- Tree stage (``flow/cts.tcl``, ``flow/clock_balance.tcl``): a copy is halved where its flops'
  slew at SS is over ``GATE_SLEW_SS`` (55 ps, as run r30) or where they spread over more than
  ``GATE_HPWL`` (60 um, half-perimeter). Run r30's worst routed gated net,
  ``u_topcount/u_report.g_row[10].u_gate.icg``, had 14 flops over 67.5 um and stayed under the slew
  bound in the placement estimate. The gates' test enables (``SE``) are then buffered by location:
  each net with more than 12 of them gets a ``BUFx4f_ASAP7_75t_R`` for each group of at most 12
  within 20 um.
- Global-route repair (``flow/grt_repair.tcl``): after the hold repair, each scan input port whose
  hold slack is under ``SCAN_IN_HOLD_MARGIN`` (35 ps) gets an ``HB1xp67_ASAP7_75t_R`` behind it, up
  to three, while its setup slack stays over 200 ps.
- Detailed route (``flow/detail_route.tcl``, ``flow/v1_keepouts.tcl``): each of the six V1 cuts of
  every ICGx8DC clock pin gets a V1 obstruction grown by 5 nm on each side for the route, and the
  obstructions are taken out before the database is written.
- ECO stage (``flow/eco.tcl``): one repair round by default, taken when setup or hold is missed
  or the detailed route's report names a violation; the nets it names lose their wires, the
  round's route keeps the V1 keep-outs, and cells beside a changed cell lose their nets' wires
  too. Off by default (``ECO_ROUNDS=0``), since the round did not end (below).

Tree and global route
---------------------

``4_cts.log``: 94 of 663 copies halved (73 of them by width alone), the worst copy at 55.4 ps at SS
on placement parasitics; 144 test-enable buffers on 19 nets. The repairs inserted 3,173 hold
buffers on 4,355 hold endpoints (run r30: 3,464) and ended at -7.0 ps setup and -10.4 ps hold
(``reports/cts_timing.txt``). The scan reorder fed 17,906 of 18,974 scan inputs from the same leaf.

``5_0_groute.log``: 1,860,152 um, no overflow on any layer (25.97% usage). ``scripts/gate_slew.tcl``
on ``5_0_groute.odb`` (``PAR=grt``, TT, 2 threads): 757 gated nets, the worst at 48.2 ps
(``u_topcount/u_report.g_row[14].u_gate.icg_copy7``, 27 sinks over 56.2 um); no gated net spreads
over 60 um.

``5_1_grt.log``: 482 buffers in 268 nets for slew, 1,086 cells resized (988 by Vt) for setup, 2,686
hold buffers on 3,396 endpoints, and 11 delay cells on 10 scan inputs (scan_in[2] from 22.7 ps,
scan_in[4] from 17.1 ps, the others from 26.9 to 33.6 ps). Setup ends at +12.2 ps and hold at
+15.5 ps on global-route parasitics (``reports/grt_timing.txt``; run r30: +9.6 and +12.5).

Detailed route
--------------

``5_2_route.log``: 4,542 V1 keep-outs (757 gates, 6 cuts each); pin access found an access point
for every pin (``#stdCellPinNoAp = 0``). Violations after passes 0 to 6: 52,260, 10,649, 8,554, 387,
18, 10, 10, then 1 from pass 7 to the router's last, 64 passes in 1 h 6 min at 12 threads, 37.4 GB
peak. The one left is an M2 spacing of 13 nm against 18 nm between the SRAM
``u_export/u_queue.u_macro`` and an M2 jog of ``u_export/net31312`` at 288.995 28.152, 13 nm west
of the macro's edge, on the way to its pin ``wd_in[104]``.

ECO stage without a round
-------------------------

The first ECO run, with no repair round (``reports/eco.txt``):

.. code-block:: text

   vt swap  setup -45.8 ps  hold -3.7 ps
   setup swap pass 1  213 cells  setup -14.0 ps  hold -3.7 ps
   setup swap pass 2  20 cells  setup 5.1 ps  hold -3.7 ps
   hold swap pass 1  0 cells  setup 5.1 ps  hold -3.7 ps
   slew swap pass 1  8 pins over the limit  6 drivers swapped
   slew  0 pins over the limit
   wire edit clknet_leaf_66_clk: none of its 4 statements on this route, left out
   v1 pairs  0 under 23 nm after the wire edits

So the V1 keep-outs leave no pair, and no pin is over the slew limit after the swaps (run r30: 2
pairs, 16 test-enable pins over). Its finish report (``reports/final_timing.txt``) reads +5.1 ps
setup and +2.3 ps hold (``u_pipeline/g_compare[1].u_key_copy/q[87]`` SI), where the ECO stage's
own extraction read -3.7 ps hold. ``scripts/gate_slew.tcl`` with ``PAR=spef`` on that final
database and its SPEF (TT): 757 gated nets, the worst at 50.8 ps
(``u_pipeline/g_stage_gate[4].u_gate.icg_copy10``, 30 sinks over 44.9 um), the next 50.7 ps; run
r30's routed worst was 58.6 ps. The router's one violation and the hold miss on the stage's own
extraction both need new wires, which is what the repair round is for.

ECO repair round
----------------

``make final ECO_ROUNDS=1`` on the same routed database (``reports/eco.txt``): the same swaps, then
``detailed route  1 violations on 1 nets: u_export/net31312`` and ``round 1  setup 5.1 ps  hold
-3.7 ps``. The round's repairs changed 266 cells (hold buffers and their legalization) and, in the
first try, took the wires off the 534 nets on them and on the violating net. Its route stopped 5
minutes into the first pass with DRT-1231, ``Pin u_topcount/g_row[1].u_row.key[76]$_DFF_P_/SE does
not have access point``, on a flop that neither moved nor had a changed cell within 2 um (read
on ``5_3_eco_round1.odb`` against ``5_2_route.odb``), 40.1 GB at that point. With the cells
beside each changed cell added (1,286 cells, 2,641 nets) the route stopped on the same pin; the
stage then took the wire off that pin's net (``net35218``, a scan-enable net) and routed again.
That route had not ended after an hour at 12 threads, at 41 to 44 GB of the machine's 47, and was
stopped, so the round gave no database. The cause of the DRT-1231 on an untouched pin was not
found. The committed stage keeps the round with these two changes, off by default.

Own checks and sign-off on the final database
---------------------------------------------

On the final database of the ECO stage without a round (``make -o`` on the existing databases, so
that the changed ECO stamp did not rebuild them):

- ``make clock-report``: CLOCK PASS after the tree (337.3 ps insertion and 45.6 ps skew at SS,
  233.3 and 38.2 at FF) and after routing (331.8 ps and 78.0 ps at SS, 221.9 ps and 55.4 ps at
  FF); the routed skew keeps 2 ps of its 80 ps limit (run r27: 68.8 ps).
- ``make layout-checks``: LAYOUT PASS, 51.76% utilization, 3.14% SLVT (4,040 of 128,593 cells),
  583 pins on their sides.
- ``make scan-shift`` on the tree stage's netlist (``4_cts.v``, the scan reorder applied): PASS,
  every chain flushed with no mismatch (2,580 shift cycles in Verilator, 184 s to build).
- ``signoff run signoff/flow_cache.toml --only drc,lvs -j 8``: lvs passes 7 of 7 items (331 s); drc
  passes its 3 rule items on 175 of the die's 875 windows (954 s) and fails only on the pending
  row ``flow_cache:drc`` (``nothing fails under the pending row flow_cache:drc: remove the row``),
  which is dropped. 87,779 markers lie in 16 rules that stock blocks break too and are not judged.
- ``signoff run signoff/flow_cache.toml --only clocks,electrical -j 6``: electrical passes 19 of 19
  items (2026 s); clocks: no verdict: the run had not ended after 58 minutes and was stopped
  (electrical ended first), so sign-off has not judged run r31's clock pins; the flow's own
  estimate above (50.8 ps worst at TT) is no sign-off figure

Sign-off's slack, routing and the rest were not run on run r31; the router's one violation and
the -3.7 ps of hold on the ECO stage's extraction are the likely misses of a full run.
