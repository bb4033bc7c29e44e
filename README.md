# Chrysolite-FC flow cache slice

`flow_cache` is the heavy-flow tracking flow cache slice of a 6.4 Tb/s packet-broker chip, one
slice per 400G of ingress. It looks up every descriptor's 128-bit flow key in a 4-way cuckoo table
of 2,048 entries with a 4-entry stash, updates the flow's packet, byte and interval byte counts in
a fixed nine-stage pipeline at one descriptor per cycle, keeps each interval's heaviest flows in a
sorted top-count list, and exports timed-out, evicted and top-count records on a valid/ready
stream. A 32-bit AHB-Lite slave on its own clock carries configuration, counters and indirect
table access. The target is ASAP7 at 1.0 GHz with 17 SRAM macros, in two revisions (Rev A, and
Rev B with a strip taken off the north edge).

![placement](runs/placement.png)

The picture is the placement of run r15 after the clock tree: key macros west and state macros
in the centre, in two rows 26.2 um apart, each way's two macros facing across a channel, and the
export macro south-east. The table pipeline is blue, the top-count orange, the export path green
and the configuration path purple. It is drawn by `scripts/layout_picture.py` from the tree
stage's DEF.

![routed](runs/routed.png)

The second picture is run r38's final GDS, which a full sign-off run read (SIGNOFF PASS): M2 light blue, M3
green and M4 orange drawn solid, M5 to M7 (with the power straps) in stipples, and the SRAM
macros white. It is drawn by `scripts/gds_picture.py` (`make routed-picture`).

![routed Rev B](runs/routed_revb.png)

The third picture is Rev B's final GDS of run r38 (`runs/r38_revb.rst`), 22.41 um lower, drawn
the same way (`scripts/gds_picture.py` on it, as `make routed-picture-revb` does).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The function figures are
those of `signoff run --only lock,design,bench,mutants,coverage` in `make ci` on a clean checkout
of commit 6bcf903. Runs r12 to r17 are described in `runs/runs.rst`: r12 routes run r11's tree
database, r13 is the clock tree built by script on run r10's placement, r14 is the floorplan of
commit 3f77acc through global route, r15 is the same with the wider gap between the macro rows,
routed through two passes of detailed routing, fill, GDS and extraction (`runs/r15_route.rst`),
r16 is the tree built by script on r15's placement, and r17 is r15's global route with larger
layer adjustments. The sign-off figures come from the first full `signoff run` on r15's final GDS
(configuration of commit 774568a, `runs/r15_signoff.rst`, `runs/signoff.csv`). Run r18 is the tree
stage with the clock gates split by location (commit 394f8f3), on r15's placement
(`runs/r18_clock_gates.rst`). Run r19 rebuilds commit f9e9428 from synthesis through global
route, run r20 is its tree with the resistance-aware global route of commit aec2189 and the
repairs of commit a2ddf11, and run r21 is a placement trial with a free site beside every cell
(`runs/r19_resistance_route.rst`). Run r20 was then routed through two passes of detailed
routing, fill, GDS and extraction (`runs/r20_route.rst`). Run r22 is commit 033a5a8 (SLVT in
setup repair and the clock tree, repair margins from run r20's routing loss) from run r19's netlist
through global route (`runs/r22_slvt_margins.rst`), run r23 is commit 473ee26 with the chain re-order of
commit e6fd257 (the P3 key copies, the chains re-ordered by clock leaf, the gap's capacity cut at
global route) from synthesis, run r23a is the gap trial at global route on run r19's tree, and
runs r23d and r23e route run r23's tree with the gap region alone and with no cut
(`runs/r23_row_gap.rst`).
Run r24 is run r20's routed database through the ECO stage's Vt swap of commit 93aac65, finish
and a sign-off run of slack, clocks, electrical and crossings (`runs/r24_eco.rst`). Run r25 is
run r23's tree with run r23e's global route through the repairs, the detailed router run to its
own end, the ECO stage and finish of commit c7e6342, sign-off's DRC and LVS, and sign-off's
slack and electrical stopped before their verdict with seven of nine mode and corner runs read
(`runs/r25_route.rst`).
Runs r26, r27 and r28 take run r25's detailed route through the ECO stage and finish of commits
d4a8690 (extraction in a session of its own, which keeps the router's patches), 7ea0b9c (the slew
swap) and 2676d33 (the wire edit off a cell's V1); run r27 was judged by a full sign-off run
(`make signoff-flow_cache`, commit 6565600) and run r28 by sign-off's drc and lvs
(`runs/r26_patches.rst`). Run r29 rebuilds commit a244363 from synthesis on a new machine at 12
threads and repeats runs r23, r23e, r25 and r28 through finish (+5.1 ps setup, +4.9 ps hold in the finish report; `runs/r29_rebuild.rst`); no sign-off check has read it. Run r30 is the tree stage with the clock gate copies halved by slew (`GATE_SLEW_SS=55`, commit
206c67a, off by default since commit 6a45ce6) from synthesis through the detailed route and the
ECO stage, which stops on two V1 pairs (`runs/r30_gate_halve.rst`); it has no final database.
Run r31 is the committed flow of commit 9dc9d37 from synthesis through finish, at 12 threads on a
new machine: the copies halved by slew or width, the clock gates' test enables buffered, a hold
margin on the scan inputs and V1 keep-outs at the ICGx8DC clock pins (`runs/r31_gate_width.rst`);
its final database was read by `signoff run --only drc,lvs` and `--only clocks,electrical`.
Run r32 takes run r31's detailed route through the ECO stage with the wire edit of commit b956f04
and finish, on the same machine, and was judged by a full sign-off run (`make
signoff-flow_cache`, commit 1574694, `runs/r32_signoff.rst`).
Run r33 is the grid of commit a4a9ee0 from global placement through the global-route repairs
(`runs/r33_grid.rst`): placement and tree as run r31's, no overflow, 0.75% more wire, +33.4 ps
setup and +9.0 ps hold after the repairs; it has no detailed route.
Run r34 builds commit 280c3bf from synthesis with that grid, and its ECO stage and finish are
those of commit 91e6d20 (`runs/r34_rebuild.rst`): no overflow at global route, a detailed route
of 1 h 19 min that leaves one M2 spacing at the export SRAM's pin, +5.5 ps setup and -2.6 ps hold
in the finish report, and `make clock-report` over its limits (362.0 ps and 97.2 ps at SS). Run
r34t is run r34's route through the ECO stage and finish of commit ab62e73, with the clock trim;
the sign-off checks other than the function checks read run r34 with `--only`. Run r35 built the
drain-per-macro RTL of commit 1a42103 through the global route and was stopped for its area, and
run r36 built commit b5b8e14 from synthesis through the global-route repairs and was stopped in its
detailed route for the select copies of commit 6fdbd1f (`runs/r35_drains_and_trim.rst`). Run r37
builds commit 6fdbd1f from synthesis with the flow of commit ab62e73 to a final database
(`runs/r37_select_copies.rst`), judged by a full sign-off run (`make signoff-flow_cache`,
commit 3f5397e). Run r38 takes run r37's detailed route through the ECO stage of commit 587f08d,
whose repair round buffers two far loads over the slew limit and routes in a session of its own,
and finish (`runs/r38_eco_round.rst`). A full sign-off run read it (`make signoff-flow_cache`,
commit 6fa977d), and its figures are Rev A's rows of the committed `runs/signoff.csv`. Rev B of run
r38 takes run r38's ECO database through Rev B's outline step (commit 7c0701b), its global-route
stage (commit ed89250) and detailed route (`runs/r38_eco_round.rst`), and the ECO stage of commits
16cb32a and 8b3a5a4, whose repair round splits a clock leaf, and finish (`runs/r38_revb.rst`);
a full sign-off run read it (`make signoff-flow_cache_revb`, commit 8b3a5a4) and wrote Rev B's
rows of `runs/signoff.csv`.

Rows that name run r34 or earlier runs are of the RTL before the two state drains of commit
b5b8e14, and rows that name run r32 or earlier also of the RTL before commits 683ac21 and 280c3bf
and the constraints before commit 97fb1cc. Rows that name runs r37 and r38 are of the RTL of commit 6fdbd1f,
the one that stands.

| target | specification | measured | run |
|---|---|---|---|
| descriptors per cycle, no new flows | 1.0 | 1.0 on the workload; with every hit in one bank half, no stall in 294 of 300 runs of 20,000 cycles and 1 to 11 stall cycles in the other 6; 0.53 with 48 flows in one state macro hit in turn and 0.61 hit at random; listed shortfalls | `make ci` on 6bcf903; throughput probe on 6fdbd1f (runs/throughput_probe.rst) |
| descriptors per cycle, 2% new flows | at least 0.9 | 0.9696 | `make ci` on 6bcf903, `test=workload` |
| result latency | at most 11 cycles | 9 | same |
| mutants caught, all and control | 85% and 70% | met: 93.3% and 90.0% (28 of 30 and 18 of 20), 4 survivors (below) | `make ci` on 6bcf903; `make check-design` on 8553a76 |
| line and branch coverage | 90% | met: 99.6% line and 98.3% branch | same |
| core clock, placed | within 50 ps of 1.0 ns at SS, 5% OCV | met: -7.6 ps (TNS -12.3 ps) after placement repair with SLVT freed for setup repair, ideal clocks; -10.4 ps with the P3 key copies (run r23); -32.3 ps before SLVT (run r15) | r22 |
| core clock, after the tree | 1.0 GHz at SS, hold at FF | not met: +0.1 ps setup and -20.2 ps hold after the tree's repairs with the SLVT tree (run r22); -3.1 ps and +0.1 ps with the P3 key copies and the chains re-ordered by clock leaf (run r23, 4,877 hold buffers); -81.1 ps and -22.5 ps in run r19 | r22, r23 |
| core clock, global route | 1.0 GHz at SS, hold at FF | met on global-route parasitics: -17.8 ps setup and -15.2 ps hold before repair on run r23's tree (run r23e), +29.3 ps and +9.8 ps after the setup repair with a 40 ps margin, the hold repair with a 17 ps margin (2,958 buffers) and the slew repair (run r25); run r22 read +10.2 ps and +2.6 ps after its repairs | r25; r22 |
| core clock, routed | 1.0 GHz at SS, hold at FF | Rev A met on run r38: sign-off's `slack` passes 69 of 69 items, +5.5 ps setup at SS, hold +3.3 ps at FF in the mission mode and +0.9 ps at FF in capture and shift; the finish report reads +5.5 ps and +3.3 ps. Run r37 read +4.6 ps and +2.9 ps. Rev B not met on run r38: sign-off's `slack` passes 67 of 69 items, +5.4 ps setup at SS and +6.2 ps hold at FF in the mission mode, and misses removal at FF in capture and shift by 3.1 ps at the reset synchronizer (2 endpoints, from rst_n) | r38 sign-off; r38 Rev B sign-off; r37 |
| slew, ports | 320 ps, a buffer at every port | met on run r38: sign-off's `electrical` passes 19 of 19 items, after the ECO stage's repair round put a buffer halfway along the one net whose two far loads run r37 left at 334.0 ps; Rev B met, 19 of 19 (worst 0.319 ns at SS) | r38 sign-off; r38 Rev B sign-off; r37 sign-off |
| utilization | 50% | not met within the project's band of 50 +/- 3%: 53.07% routed, before fill (`layout-checks` on run r38, LAYOUT FAIL; run r37 53.06%, with 12,518 hold buffers taking 730 um2, 0.88% of the core); 53.0% estimated at the floorplan; 50.76% at global placement (floorplan check, `make ci` on 6bcf903). Run r32: 51.76% | r38; r37; `make ci` on 6bcf903; r32 |
| Rev B strip | at most 5% of the cells in the strip, at most a fifth moved | met on run r38's Rev B (`make revb-compare`, REVB PASS): 4.89% of the cells stood in the strip; with the band above the macros spread again, 27,166 of 142,438 standard cells moved (19.07%), 1,194 were resized and 5,164 added, and the 93 north pins kept their order and x positions. Run r32: 1.90% moved | r38 Rev B; r32 |
| Rev B utilization | 55%, the strip's sizing | not met: 58.88% of Rev B's core before fill (`scripts/layout_report.tcl` on Rev B's ECO database, run by hand; no make target checks it) | r38 Rev B |
| standard cells | about 48,000, corrected to a planned 114,000 synthesized (sign-off's size bar 1.5 times that, 171,000) | 121,971 synthesized (run r37's synthesis report; sign-off's size passes), 142,433 instances routed, before fill; run r32: 113,892 and 128,593 | r37; r32 sign-off |
| insertion delay, skew | 350 ps, 80 ps | met on run r38 (`make clock-report`, CLOCK PASS): 329.1 ps and 57.0 ps at SS, 225.5 ps and 48.8 ps at FF after routing; 341.7 ps and 40.5 ps at SS after the tree. Met on run r38's Rev B (`make clock-report-revb`, CLOCK PASS): 328.1 ps and 56.0 ps at SS, 222.8 ps and 47.6 ps at FF, after the ECO round split the clock leaf that had left 16 sinks up to 352.5 ps. Run r34 without the trim: 362.0 ps and 97.2 ps at SS after routing | r38; r38 Rev B; r34 |
| clock pins | sign-off's `clocks` | met on run r38: 24 of 24 items, port-register skew 33.9 ps at SS against 50 ps, clock-pin slew 55.5 ps against 60 ps. Run r34 missed the skew (57.3 ps) before the clock trim. Rev B not met on run r38: 21 of 24 items, the clock-pin slew at TT 103.4 ps at 51 pins of one leaf; port skew 34.1 ps | r38 sign-off; r38 Rev B sign-off; r34 |
| global route | no overflow | met: 0 overflowed edges at 27.30% usage, 1,948,465 um (run r37); 0 at 25.70% after 12 extra passes (run r22); 126 with the gap's capacity cut (run r23d) | r37; r22 |
| detailed route | no violation | met on run r38: sign-off's `routing` passes 5 of 5 items with 0 router violations, shorts and opens; the ECO round's route ended with 0 violations, and run r37's one cut spacing against the stage's V2 keep-out was drawn afresh without one. Rev B met on run r38: `routing` 5 of 5, 0 violations after its detailed route and after its ECO round's route | r38 sign-off; r38 Rev B sign-off; r37 |
| SLVT share | at most 25% | met: 2.49% of 142,433 cells (`layout-checks` on run r37, whose utilization misses); run r34: 3.04% | r37; r34 |
| pin placement | sides of the plan | 583 pins on their sides (`layout-checks`) | r25 |
| scan chains | 16, chain 0 on `hclk`, balanced | 16 chains: chain 0 of 104 flops on `hclk`, 15 of 1,291 or 1,292 on `clk`, re-ordered by clock leaf after the tree; `make scan-shift` flushed every chain of run r38's hand-off netlist (2,648 shift cycles) with no mismatch, and of Rev B's (`signoff-scan-shift-revb`) | r38; r38 Rev B |
| static IR drop | 3% | met on run r38: 1.47% worst rail (sign-off's `ir`, 2 of 2 items); run r37: 1.47% on VDD and 1.41% on VSS; both on the grid of commit a4a9ee0. Run r32 read 3.208% on the grid before it. Rev B met on run r38: 1.46% on VDD, 1.40% on VSS | r38 sign-off; r38 Rev B sign-off; r37 |
| DRC, LVS, sign-off | SIGNOFF PASS | Rev A met on run r38: SIGNOFF PASS flow_cache, 28 checks passed (drc 3 of 3 items on 175 of 875 windows, lvs 7 of 7); `make layout-checks` fails on utilization. Rev B not met on run r38: SIGNOFF FAIL flow_cache_revb, 27 checks passed (drc 3 of 3, lvs 7 of 7, routing 0 violations, electrical 19 of 19, ir 1.46%, frozen) and slack and clocks failed | r38 sign-off; r38 Rev B sign-off |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table with the
six cases of a second reading of the plan (S1 to S6), the Murphi models of the table pipeline and
the configuration handshake (`make model`), the Python reference model with its traces, the
full-size RTL of every unit, the self-checking testbench with twelve runs, assertions live in every
run, line and branch coverage and mutants in CI, the constraints of the three modes, and the flow
through global routing with its floorplan, pin, grid, scan-swap and scan-stitch scripts. Placed
timing is within 50 ps of the period at SS (runs r10 and r15). The clock tree of `clk` is the
tree builder's by default, with the clock gates split by location ahead of it and the SRAM clock
pins hung on its register tree, or the flow's own (`CLOCK_TREE=script`); in both the branches are
balanced by pad buffers. SLVT is freed for setup repair and the clock tree, the scan chains are
re-ordered by clock leaf after the tree, the global route chooses layers by resistance and is
followed by setup, hold and slew repair with margins, the detailed router runs to its own end,
and the ECO stage repairs setup, hold and slew by Vt swap without a new route, extracts in a
session of its own so that the router's patches stay, and edits a wire by script where a
routed cut stands too close to a cell's own V1 or a macro's obstruction. Run r32 (run r31's route
through the ECO stage with the wire edit at the export SRAM's pin, fill, GDS and extraction) passes
`layout-checks`, `clock-report`, `four-state` and `scan-shift`, and 27 checks of its full sign-off
run, routing, drc, lvs, slack, electrical and clocks among them; ir fails. The hand-off views of both revisions are built by
make (`make handoff`, `make revb-handoff`), `make signoff` keeps each sign-off run and own check
as a reusable result, and the integration notes are written (doc/integration.rst). The requirements' estimate of about 48,000 cells is corrected to a planned size of
114,000 synthesized cells at the smallest accepted top-count depth (16), with no function cut (doc/spec.rst, Size).
The first full sign-off run read run r15's GDS (`runs/r15_signoff.rst`), the second run
r27's (`runs/r26_patches.rst`) and the third run r32's (`runs/r32_signoff.rst`). The scripts of Rev B (outline,
routing, repair, its sign-off configuration and its comparison with Rev A), the scan shift and four-state simulations, and the
clock, utilization, SLVT and pin checks are written, each check with an input on which it must
fail.

The RTL is frozen at commit 4280c6a, with the Rev A and Rev B outlines in the specification
(Outline). Four later RTL changes, each called for by a placement or routing report, are listed
there, the last the two P3 key copies of commit b48584d. The floorplan uses the frozen Rev A
outline since commit 2890df3.

Since run r32 the RTL, constraints and flow have changed as follows. Run r34
(`runs/r34_rebuild.rst`) built the first four from synthesis, and runs r36 and r37
(`runs/r35_drains_and_trim.rst`) build all of them:

- The export queue refuses a record only when it is full, 64 records behind the output buffer
  (commit 683ac21). It had refused one in every other cycle while records streamed in, so an
  eviction during an interval report was dropped and a SCAN left aged entries for a later pass.
  `test=topcount` and `test=aging` have phases that fail on the RTL before it.
- Each bank half of the state write buffer drains up to two buffered writes a cycle, to two
  different macros, through two ports that choose their macros a cycle ahead (commits 9326336 to
  b5b8e14), with 18 entries and the hold at eleven, and each port's entry select in four copies
  that each drive a quarter of the data word (commit 6fdbd1f). One staged drain a half had fallen behind one
  state write per cycle. Hits over 600 flows whose candidates all lie in bank half 0 ran
  without a stall for 20,000 cycles on seeds 1 to 40 of `test=bank_pair` (before: 11 to 105 stall
  cycles, and 5,020 before commit 42a5849); from a core reset, 6 of seeds 1 to 300 stall 1 to 11
  cycles (runs/throughput_probe.rst). `test=bank_pair`'s crowded-hits phase fails on the RTL before it. A
  drain port for every state macro (commit 7db0d16) met the same figure but added 1,800 um2 of
  synthesized area, more than the fixed outline takes within its utilization band; the two ports
  add 519 um2 (39,706 um2 with the macros, 119,916 cells).
- `scan_en` is timed in the mission mode against `clk` with the integration notes' 400 ps input
  delay, to the scan flops' SE pins and the clock gates' test enables, and into the fabric domain
  within one `hclk` period (commits 97fb1cc and f75fbd4). The place stage gives the clock gates'
  test enables a branch of their own (commit 280c3bf).
- `make scan-shift` and `make signoff` shift the chains of the hand-off netlist, in place of the
  tree stage's, whose scan nets the later repairs edit (commit 97fb1cc).
- The tree stage and the ECO stage give the clock buffer above each sink outside 272 to 338 ps at
  SS a faster or slower flavour (commit ab62e73). On run r34's route this took the sinks from
  264.8-362.0 ps to 272.0-337.5 ps and the finish report's hold from -2.6 to +0.1 ps (run r34t).
- The detailed route puts a V2 keep-out over the 45 nm beside each SRAM's pin edge, where runs r31
  and r34 each left their one router violation, and the global route's hold margin is 22 ps
  (commit ab62e73).
- The ECO stage's wire edits are read from the file that `WIRE_EDITS` names, none by default. The
  two edits of run r31's route are in `flow/wire_edits_r31.tcl`, outside the build; the build ran
  them by default up to commit f44a145, and `make final WIRE_EDITS=flow/wire_edits_r31.tcl` runs
  them on that route (commit 36dba77).
- Rev B's global route stage repairs slew, setup and hold with Rev A's margins, by buffers and
  sizes only (commit 41fdf51), and moves only new and resized cells (commit ed89250).
- The ECO stage's repair round changes only what misses, with `ECO_SLEW_MARGIN` on the slew and
  capacitance limits, moves only new and resized cells (commit 3f5397e), drives loads over the
  slew limit on the extracted parasitics from a buffer halfway from their driver, and routes in a
  session of its own (commit 587f08d). One round runs by default.
- Rev B's outline step spreads the cells of the band above the macros again by global placement
  (commit 7c0701b), which took its global route on run r37's database from 8,931 overflowed edges
  to none.
- The ECO stage's repair round splits a clock leaf buffer that drives a sink over the trim window
  (338 ps) and whose loads lie over 20 um apart, by the places of its loads (commit 16cb32a; its
  procedures are in `flow/clock_leaves.tcl` since commit 45b665e). The round's detailed route
  reads timing data only for a repeated route and runs at `ECO_ROUTE_THREADS` (8), since at 12
  threads beside the timing data Rev B's round route outgrew the machine's 47 GB (commit 8b3a5a4).
- `make revb-compare` gives buffers and hold buffers one function, so that a resize between them
  is a size change (commit 01fa728).
- The ECO stage also times hold at FF in each of sign-off's modes, a session a mode with only FF
  timing and the mode's SDC as sign-off reads it (`flow/mode_hold.tcl`), and an endpoint under
  2 ps starts a repair round, which puts HB1xp67 cells ahead of it up to 5 ps (commit 7c87402).
  It has run only through a round's global route, on a copy of Rev B's route from run r38, where
  it found a scan enable pin at -1.6 ps in the mission mode and the reset synchronizer at -16.3
  ps in capture mode and -5.4 ps in shift mode, and put 6 cells ahead of 4 pins; no database made
  with it has been routed or signed off. It reads the flow's own extraction: on its own FF
  extraction sign-off read the reset synchronizer at -3.1 ps and no miss at that scan enable pin.
- The ECO stage's new lines change the content stamps of both revisions' ECO stages, so `make`
  at commit 16cb32a or later makes Rev A's ECO database again and Rev B from it, which has not
  run. Rev A's figures are run r38's, made by the ECO stage of commit 587f08d; Rev B's are made by
  the ECO stage of commits 16cb32a and 8b3a5a4, before the mode hold of commit 7c87402.

Run r37 (`runs/r37_select_copies.rst`) laid out the RTL of commit 6fdbd1f with the flow of commit
ab62e73 to a final database, which missed the slew limit at two pins. Run r38
(`runs/r38_eco_round.rst`) took its route through the ECO stage's repair round of commit 587f08d
and finish, and a full sign-off run read it (`make signoff-flow_cache`, commit 6fa977d, 7,100 s):
SIGNOFF PASS flow_cache, 28 checks passed, among them slack (+5.5 ps setup at SS, +0.9 ps hold at
FF), electrical (19 of 19), clocks (33.9 ps port-register skew), routing (0 violations), drc
(175 of 875 windows), lvs, ir (1.47%), crossings, power, equiv, rtl, bench, coverage and mutants.
`make clock-report`, `make scan-shift` on the hand-off netlist and `make four-state` pass on it;
`make layout-checks` fails on utilization (53.07%).

Rev B of run r38 (`runs/r38_revb.rst`) went through the ECO stage's repair round, which split the
clock leaf whose loads Rev B's outline step had spread 49 by 29 um apart on either side of two
state SRAMs, with 16 sinks up to 352.5 ps at SS. Its round route (8 threads) ended with 0
violations, and the finish report reads +5.4 ps setup and +6.2 ps hold. `make clock-report-revb`
passes (328.1 ps and 56.0 ps at SS), `make revb-compare` passes (19.07% of the standard cells
moved), and `make scan-shift` on its hand-off netlist passes. A full sign-off run read it
(`make signoff-flow_cache_revb`, commit 8b3a5a4, 6,246 s): SIGNOFF FAIL flow_cache_revb, 27 checks passed, among them frozen, equiv, rtl, routing
(0 violations), drc, lvs, electrical (19 of 19), ir (1.46%) and crossings; slack misses removal at
FF in capture and shift by 3.1 ps at the reset synchronizer, and clocks misses the clock-pin slew
limit at TT (103.4 ps against 60 ps, 51 pins on one leaf whose loads the outline step spread).

Open, each with its reason in `signoff/pending`:

- Rev A passes sign-off (run r38) but not all of the project's own checks: utilization is
  53.07%, outside the project's band of 50 +/- 3% (`make layout-checks`). The RTL of commit
  6fdbd1f gives 53.0% at the floorplan estimate on the frozen outline, and 12,518 hold buffers take
  0.88% of the core. Counted by cell name on run r38's ECO database, the standard cells take
  19,820 um2: logic 9,073, flops 7,009, repair buffers 1,457 (14,851 cells), hold buffers 944,
  clock gate copies 499 (713 ICGx8DC), clock buffers 388 and taps 361. Rev A's band needs about
  60 um2 less, and Rev B, at 58.88%, about 660 um2 less to come within 3 points of its 55%; only a
  new build from placement can give that (smaller clock gate copies, the hold and slew repair
  margins).
- Rev B is not signed off (run r38, `runs/r38_revb.rst`): removal at FF in capture and shift
  misses by 3.1 ps from rst_n at both reset synchronizer flops, and 51 clock pins on
  `clkbuf_leaf_168_clk_regs`, whose 30 loads the outline step spread from 41 by 20 um to 77 by
  65 um, are at up to 103.4 ps of slew at TT against 60 ps. The ECO stage's hold in sign-off's
  modes (commit 7c87402) puts delay ahead of the two reset pins but has not been routed; the leaf
  split does not yet act on slew. Rev B's ECO stage must run again with both, then finish, its
  checks and a full sign-off run.
- Rev B's cells, taps and macros take 58.88% of its core on run r38 (before fill), above the 55%
  that the strip was sized for: Rev A's cells and macros alone (run r38's 43,851 um2) take 58.5%
  of Rev B's core, and Rev B's repairs added 5,164 cells. No make target checks Rev B's
  utilization; the figure is `scripts/layout_report.tcl` on Rev B's ECO database, run by hand.
- Shortfalls against one descriptor per cycle with no new flows, all where hits read one state
  macro in most cycles of a stretch, which the single-port state macros bound
  (runs/throughput_probe.rst, RTL of commit 6fdbd1f): 48 flows in one state macro run at 0.529
  descriptors per cycle when hit in turn and 0.615 to 0.619 when hit at random; in 20,000 cycles
  of random hits from a core reset on seeds 1 to 300, 600 flows with every candidate in bank 0
  stall in 6 runs (1 to 11 cycles) and 1,200 random flows in 1 run (3 cycles).
  `test=bank_pair`'s crowded-hits phase, which requires no stall, passes on the bench's seed
  and fails on those 7 seeds when run from a core reset.
- The top-count rows' clock-gate enables still launch a sub-tree late; the gates were not put at
  the leaf level.
- Continuous integration: `.ci/run` on a clean clone with an empty HOME passed on commit 9cd6857
  in 9 minutes 58 seconds and on commit 8b3a5a4 in 11 minutes 42 seconds, each beside Rev B's
  full sign-off run, on commit 7bdccdf in 12 minutes 40 seconds beside Rev B's global-route stage, on commit 6fa977d in 17 minutes 37
  seconds beside run r38's sign-off run, on commit 3f5397e in 19 minutes beside
  run r37's sign-off run, on commit 6bcf903 (the RTL of commit 6fdbd1f) in
  14 minutes 17 seconds, and on commit c867699 in 11 minutes 45 seconds. Its function checks pass bench, coverage (99.6%
  line, 98.3% branch) and mutants (93.3% and 90.0%, the four survivors below).
- No `make signoff` has run from a clean checkout; the full runs of Rev A so far were made by
  `make signoff-flow_cache` on databases that the flow had built stage by stage.

Known weaknesses: `make ci` on commit 6bcf903 and `make check-design` on commit 8553a76 pass
with 4 survivors among the drawn mutants. The bench caught the others, among them two survivors of the drain-per-macro RTL: a bit
of a deep buffer entry in the P5 forward, now caught by records checked before each core reset in
`test=bank_pair`, and a bit of the SCAN walk pointer, now caught by the removal times of aged
entries across the walk (`phase_scan_order`, `test=aging`). The test-mode export phase of
`test=aging` now runs with aging off, since a SCAN in test mode reads zero or stale macro words
and made its records depend on where the random flows lay.

| survivor on commit f69eb5c | caught by |
|---|---|
| the arm of the configuration target that remembers a dropped request | fabric resets during indirect accesses that write buffer pressure holds back (`test=fabric_reset`) |
| bit 1 of an older operation's stash slot in the P4 overlay | a RETRY of stash slot 2 under lookups of slot 0 (`test=new_flow`) |
| the AHB slave's reset-arrival flag | a core reset while an access waits out the quiet cycles after an ERROR (`test=core_reset`) |
| the member term of the heavy flag | a listed flow whose interval byte count restarts below the last entry (`test=topcount`) |

The four survivors change no port under inputs that the specification allows, as read from the
RTL (no run shows it):

- The test-mode term of the export macro's chip enable. `test_mode` is static, and while it is
  high the wrapper forces the read data to zero, so the mutant can show only in a record read in
  the last test-mode cycle, which the design leaves undefined because the macro was not enabled
  for that read.
- `state == ERROR_LAST` stuck at 1 in the AHB slave's transfer decode. In HOLD, WAIT and
  ERROR_FIRST the slave owns the data phase and drives `hreadyout` low, and AHB-Lite then holds
  `hready` low, so no transfer is decoded in those states with or without the term.
- `bus_done` stuck at 1 where the configuration target loads its answer register. The register
  is then loaded in every cycle of an access instead of its last only, and the fabric reads it
  only under the acknowledge, which rises after that last load.
- The choice between a waiting entry and the write of the cycle in a state drain port
  (`|eligible[port][way]` stuck at 1 in `way_entry`, `rtl/fc_write_buffer.sv`). A lone write
  staged in the cycle of its push then drains a zero word and is not marked done, so the entry
  stays in the buffer, every read of its location is forwarded from it, and its own drain follows.
  The zero word is seen only if a core reset clears the buffer in between, when the location's
  valid bit is cleared too, and the specification does not state which buffered writes reach an
  entry ahead of a reset.

The SCAN compare of decision copy 0 can't be reached at the ports, and no bench run makes
the heavy bit of a forwarded word come from the P8 word in the same cycle, so a fault there would
pass the bench. The four-state simulation runs on RTL elaborated by Yosys, because Icarus 13
can't read three constructs of the RTL. An ECO stage's wire edit names its net and statements, is
left out on a route that holds none of them, and stops the stage on one that holds only some; the
check after it (`flow/v1_pairs.py`) covers the 23 nm corner rule of V1 cuts against cells' own V1
only, not the wider rules V1.S.3 and V1.S.4. The chain re-order lengthens the chains' wire by
about 43% (run r23). The ECO stage's Vt swaps read each pass's slacks before its first swap,
because a slack read between swaps in the same session came out wrong (run r24), so a pass can
lower the slack of a path through several swapped cells by more than the guard. The clock trim
takes a swap to move its branch by a third of the cell's delay and reads the arrivals again each
round, for at most eight rounds; it leaves a sink outside its window where no buffer above it has
a flavour left that keeps the rest of its branch inside.

The design is not signed off: Rev A gives SIGNOFF PASS but misses the utilization band of the
project's own layout check, and Rev B gives SIGNOFF FAIL on slack and clocks (run r38).

## Building

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: reference model traces, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan, power grid, scan swap and global placement with their checks, `signoff run --early` on the placed database, the floorplan check, scan stitching, the four-state simulation, and every check's deliberate failure (the chain re-order's among them) |
| `make bench` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each saving a database in `build/flow_cache/` |
| `make place-ci` | the flow through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make revb`, `make revb-handoff` | Rev B from Rev A's routed database, with its final database, GDS and hand-off views in `build/flow_cache_revb/` |
| `make signoff` | the flow of both revisions to `6_final` and their hand-off views, `signoff run` on `signoff/flow_cache.toml` and `signoff/flow_cache_revb.toml`, and the scan shift, four-state, clock, layout and Rev B comparison scripts, each kept as a result in `build/results/` (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make handoff`, `make revb-handoff` | the hand-off views of each revision in its `handoff/` folder: GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, and the SDC of each mode (doc/integration.rst) |
| `make scan-shift`, `make four-state`, `make clock-report`, `make clock-report-revb`, `make layout-checks`, `make revb-compare` | the project's own checks |
| `make ir-estimate` | the flow's own static IR estimate on the final database with the powers of its last sign-off run, or with the grid rebuilt first (`IR_GRID=flow/pdn.tcl`); no sign-off figure |

`.ci/run` calls `make ci` with 9 threads for the flow and 6 jobs for the function checks.
Stages are redone when the content of their inputs changes. Thread counts are pinned by
`THREADS` (4 by default).

`make signoff` keeps every sign-off run and own check as a result in `build/results/`, beside a
checksum of its inputs, and a later session reuses each result whose inputs are unchanged in
content, a failed one too (`flow/signoff.mk`). One job of 12 cores (a flow stage or a full
`signoff run`) runs at a time under a lock, with one job of 3 cores beside it, and nothing runs
beside a detailed route, which peaks at 38 GB of the machine's 47 (run r20), and at 45.7 GB (12
threads) and 46.4 GB by the router's own count (the ECO round's, 8 threads) on run r38's Rev B. Rev B's route waits
for Rev A's full sign-off run and its clock, layout and scan-shift checks, so Rev A's results
never wait for Rev B. A level passes only on SIGNOFF PASS of one full run (a run with `--only` is no sign-off),
and `make signoff` exits non-zero while any result failed or was not reached. It ends with a
table of every result, its verdict, time and whether it was run or reused. A result is run again
by deleting its file (for example `build/results/flow_cache.result`), and an interrupted run
starts again from its beginning.

No `make signoff` has run from a clean checkout. From the run records, a full one is estimated at
about 12 hours: for Rev A 2 hours 19 minutes from synthesis through the detailed route at 12
threads in an empty build folder (run r31: placement 11 minutes, the tree 15, global route and
its repairs 40, detailed route 1 hour 6 minutes), 4 minutes for the ECO stage, 13 for finish and
7 for the hand-off views (run r32), and 1 hour 53 minutes for the full sign-off run (run r32);
for Rev B about 4 hours of flow on run r38 (its outline step and global route about 20 minutes,
its global-route repairs 1 hour 35 minutes at 4 threads, its detailed route 1 hour 13 minutes,
its ECO stage with a round about 1 hour: 10 minutes, the round's route 38 minutes at 8 threads
and 8 minutes, before the mode hold of commit 7c87402, which adds three timing sessions to each of
its sessions; finish 8 minutes) and another full sign-off run. A sign-off run cannot run beside a detailed route: run
r32's routing check took 11 to 15 GB beside a route at 29 to 37 GB, of the machine's 47.

## Tools

The project needs the installed `signoff` command (the sign-off checks, configured in
`signoff/flow_cache.toml` with the locked limits in `signoff/flow_cache.limits.toml`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs
rumur (Debian package `rumur`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench, and the scan shift and four-state benches |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | the SDC of the `func`, `capture` and `shift` modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | the floorplan, clock, layout and scan checks, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, model checking, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | traces and bad inputs written by the project |
