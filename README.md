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

The second picture is run r28's final GDS (run r25's route after the ECO stage of commit
2676d33), whose drc and lvs pass at sign-off: M2 light blue, M3
green and M4 orange drawn solid, M5 to M7 (with the power straps) in stipples, and the SRAM
macros white. It is drawn by `scripts/gds_picture.py` (`make routed-picture`).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The function figures are
those of `signoff run --only lock,design,bench,mutants,coverage` in `make ci` on a clean checkout
of commit e6fd257. Runs r12 to r17 are described in `runs/runs.rst`: r12 routes run r11's tree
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

| target | specification | measured | run |
|---|---|---|---|
| descriptors per cycle, no new flows | 1.0 | 1.0 | `make ci` on e6fd257, `test=workload` |
| descriptors per cycle, 2% new flows | at least 0.9 | 0.9748 | same |
| result latency | at most 11 cycles | 9 | same |
| mutants caught, all and control | 85% and 70% | 96.7% and 90.0% | `make ci` on e6fd257 |
| line and branch coverage | 90% | 99.5% and 98.2% | `make ci` on e6fd257 |
| core clock, placed | within 50 ps of 1.0 ns at SS, 5% OCV | met: -7.6 ps (TNS -12.3 ps) after placement repair with SLVT freed for setup repair, ideal clocks; -10.4 ps with the P3 key copies (run r23); -32.3 ps before SLVT (run r15) | r22 |
| core clock, after the tree | 1.0 GHz at SS, hold at FF | not met: +0.1 ps setup and -20.2 ps hold after the tree's repairs with the SLVT tree (run r22); -3.1 ps and +0.1 ps with the P3 key copies and the chains re-ordered by clock leaf (run r23, 4,877 hold buffers); -81.1 ps and -22.5 ps in run r19 | r22, r23 |
| core clock, global route | 1.0 GHz at SS, hold at FF | met on global-route parasitics: -17.8 ps setup and -15.2 ps hold before repair on run r23's tree (run r23e), +29.3 ps and +9.8 ps after the setup repair with a 40 ps margin, the hold repair with a 17 ps margin (2,958 buffers) and the slew repair (run r25); run r22 read +10.2 ps and +2.6 ps after its repairs | r25; r22 |
| core clock, routed | 1.0 GHz at SS, hold at FF | met: sign-off's `slack` passes (69 of 69 items) on run r27 in func, capture and shift at SS, TT and FF: setup +5.1 ps in func at SS, +157.2 ps at TT, +214.6 ps at FF; hold +24.0, +15.8 and +4.4 ps in func at SS, TT and FF, +2.7 ps in capture and shift at FF. The finish report reads +5.1 ps and +4.9 ps after the ECO stage's Vt swap (309 cells to SLVT) from -46.8 ps and +3.7 ps routed and extracted | r27 sign-off |
| slew, ports | 320 ps, a buffer at every port | met by sign-off's STA on run r27: 318.7 ps worst at SS in every mode, 298.4 ps at TT and 291.8 ps at FF, after the ECO stage's slew swap (2 drivers to LVT); every port buffered. The `electrical` verdict: see the run record. Run r25 had 4 pins over (334.9 ps) | r27 sign-off |
| utilization | 50% | 49.79% at global placement (floorplan check); 51.64% routed, before fill (`layout-checks`) | `make ci` on e6fd257; r27 |
| Rev B strip | at most 5% of the cells | 1.65% at global placement; 1.88% of the routed cells (2,406 of 128,069) moved by the outline step on run r28's database | `make ci` on e6fd257; r28 |
| standard cells | about 48,000, corrected to a planned 114,000 synthesized (ceiling 228,000) | 113,909 synthesized with the P3 key copies; 128,069 instances routed, before fill | r23; r27 |
| insertion delay, skew | 350 ps, 80 ps | met after routing on run r31: 331.8 ps and 78.0 ps at SS, 221.9 ps and 55.4 ps at FF (`make clock-report`, CLOCK PASS after the tree and after routing; the skew keeps 2 ps). Earlier, 324.0 ps and 68.8 ps at SS, 218.8 ps and 47.5 ps at FF with the SLVT tree, routed and extracted (`make clock-report`, CLOCK PASS after the tree and after routing). Run r20's LVT tree read 365.4 ps at SS | r27 |
| clock pins | sign-off's `clocks` | not met: clock-pin slew over 60 ps on 9 of 18,976 pins at TT (67.3 ps worst), all below one clock gate copy of top-count row 6, which already reads 62.6 ps at global route (run r29); port-register skew passed. Run r24 had 20 pins over (73.2 ps), run r15 221 (211.9 ps) and one port register at 58.2 ps. With the copies halved by slew (run r30), the flow's own estimate at TT reads 47.8 ps worst at global route and 58.6 ps after routing (`scripts/gate_slew.tcl`, not a sign-off figure); no sign-off check has read run r30. Run r31 halves 94 copies (73 by width over 60 um): 48.2 ps worst at global route and 50.8 ps routed and extracted in the same estimate; sign-off's `clocks` on run r31: not read: that run was stopped unfinished after 58 minutes | r27 sign-off; r29; r30; r31 |
| global route | no overflow | 0 overflowed edges at 25.70% usage after 12 extra passes (run r22), 0 at 25.98% after 15 on run r23's tree (run r23e); 126 with the gap's capacity cut (run r23d) | r22; r23e |
| detailed route | no violation | the router reports none after its 8 passes run to its own end (53,297 after pass 0, 10,679 after pass 1, 275 after pass 3), 2 h 30 min at 12 threads, 37.9 GB (run r25, whose route runs r26 to r28 keep); sign-off's `routing` passes 5 of 5 items on run r27. Run r29 repeats the same route at 12 threads (2 h 13 min, 37.6 GB); run r30's halved tree routes with none after 12 passes (1 h 0 min, 37.2 GB); run r31's route ends with one M2 spacing at an SRAM pin after the router's 64 passes (1 h 6 min, 37.4 GB), which the ECO stage cannot mend without a repair round. Runs r15 and r20 stopped after two passes with about 10,000 | r25; r27 sign-off; r29 |
| SLVT share | at most 25% | 3.14% of 128,593 cells, 51.76% utilization (`layout-checks`, LAYOUT PASS); run r27: 3.17% of 128,069 | r31; r27 |
| pin placement | sides of the plan | 583 pins on their sides (`layout-checks`) | r25 |
| scan chains | 16, chain 0 on `hclk`, balanced | 16 chains of 104 and 1,258 flops, re-ordered by clock leaf after the tree; `make scan-shift` flushed every chain of run r28's hand-off netlist with no mismatch | r28 |
| static IR drop | 3% | met: 2.33% on VDD (16.3 mV) and 2.28% on VSS, at 152.2 mW on the workload run at TT, fed from the M7 pins | r15 sign-off |
| DRC, LVS, sign-off | SIGNOFF PASS | not met. On run r31, `signoff run --only drc,lvs` passes every rule item of drc on 175 of the die's 875 windows (no V1.S.2 marker; the run's verdict names only the drc pending row, now dropped) and lvs (7 of 7), and `--only clocks,electrical` passes electrical (19 of 19); no full run has read run r31. The full sign-off run on run r27 ends SIGNOFF FAIL with 26 checks passed, lvs and routing among them, and fails drc on one V1.S.2 marker and clocks on 9 clock pins; on run r28 (the wire edit that removes the V1.S.2 cut) `signoff run --only drc,lvs` passes both on 175 of the die's 875 windows. Run r25's 49,420 DRC markers and 18 LVS misses came from the ECO stage's extraction, which dropped the router's patches | r27 sign-off; r28 sign-off (drc, lvs) |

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
routed cut stands too close to a cell's own V1. Run r25 went through that route with no router
violation, and runs r26 to r28 through the ECO stage, fill, GDS and extraction; `layout-checks`,
`clock-report` and `four-state` pass on runs r27 and r28 and `scan-shift` on run r28's hand-off
netlist; of the full sign-off run on run r27, 26 checks pass (slack, electrical, lvs and routing
among them) and drc and clocks fail. The hand-off views of both revisions are built by
make (`make handoff`, `make revb-handoff`), `make signoff` keeps each sign-off run and own check
as a reusable result, and the integration notes are written (doc/integration.rst). The requirements' estimate of about 48,000 cells is corrected to a planned size of
114,000 synthesized cells at the smallest accepted top-count depth (16), with no function cut,
and the specification's ceiling is 228,000 cells (doc/spec.rst, Size).
The first full sign-off run read run r15's GDS (`runs/r15_signoff.rst`), and the second run
r27's (`runs/r26_patches.rst`). The scripts of Rev B (outline,
routing, repair, its sign-off configuration and its comparison with Rev A), the scan shift and four-state simulations, and the
clock, utilization, SLVT and pin checks are written, each check with an input on which it must
fail.

The RTL is frozen at commit 4280c6a, with the Rev A and Rev B outlines in the specification
(Outline). Four later RTL changes, each called for by a placement or routing report, are listed
there, the last the two P3 key copies of commit b48584d. The floorplan uses the frozen Rev A
outline since commit 2890df3.

Open, each with its reason in `signoff/pending`:

- Rev A is not signed off. The full sign-off run on run r27 (`make signoff-flow_cache`, commit
  6565600, `runs/r26_patches.rst`) ends SIGNOFF FAIL: 26 checks pass, slack at every mode and
  corner (+5.1 ps of setup in func at SS, +2.7 ps of hold in capture and shift at FF at worst),
  electrical, lvs, routing, corners, parasitics, power, ir, macros, grid, crossings and the
  function checks among them; drc fails on one V1.S.2 marker and clocks on 9 clock pins over
  60 ps of slew at TT (67.3 ps).
- Run r31 (commit 9dc9d37, `runs/r31_gate_width.rst`) mends the three misses of run r30: the ECO
  stage finds no V1 pair (the V1 keep-outs) and no pin over the slew limit (144 test-enable
  buffers), and sign-off's drc and lvs pass on it. Its finish report reads +5.1 ps setup and
  +2.3 ps hold, but the ECO stage's own extraction reads -3.7 ps of hold, and the router left one
  M2 spacing violation (13 nm against 18 nm) beside the export SRAM's pin `wd_in[104]`. Both need
  new wires. The ECO stage's repair round (commits e0d3660 and 34e9d0b) was tried: its route
  stopped on DRT-1231 at a flop pin that nothing near had changed, and after the stage rerouted
  that net its route had not ended within an hour, so it was stopped, and the round stays off by
  default. Sign-off's slack and routing have not read run r31.
- The clock gate copies are halved by slew or width in the tree stage by default since commit
  9dc9d37, so `make` runs run r31's flow (its ECO stage with no round). Run r27's 9 clock pins over 60 ps lay under one copy of
  top-count row 6's gate, which run r31 halves.
- The `runs/signoff.csv` written by the full run on run r27 was lost with its machine before it
  was committed; the committed file is run r15's.
- Every Rev B stage after its outline step is open: Rev B's route (from no wires, about 2.5 hours
  at 38 GB) has not run. The outline step on run r28's database moved 2,406 of 128,069 cells
  (1.88%).
- The ECO stage's buffer round (`ECO_ROUNDS`) stays off by default and has not run to its end on
  a routed database (run r31: DRT-1231, then a route that did not end within an hour). The stage
  repairs setup, hold and slew by Vt swap, which keeps every wire.
- The top-count rows' clock-gate enables still launch a sub-tree late; the gates were not put at
  the leaf level. Setup is met at sign-off without it.
- Continuous integration is within its aim of 20 minutes on the last two landed commits: 17
  minutes 54 seconds on a clean checkout of commit 9179573 and 19 minutes 55 seconds on commit
  bdd2f43, each with an empty HOME; `.ci/run` on a clean clone of commit c832f19 with an empty
  HOME passed in 10 minutes 39 seconds on the machine of run r30 (earlier: 22 minutes 36 seconds on commit c9e9c66 beside the
  full sign-off run, 21 minutes 31 seconds on commit 734e101 with nothing else running).
- No `make signoff` has run from a clean checkout; the full run of Rev A above was made by
  `make signoff-flow_cache` on run r27's databases, which the flow had built stage by stage.

Known weaknesses: the mutant draw passes both bars. Of the seven survivors of CI on commit
f69eb5c, four are now caught by directed phases of the bench. `signoff run --only
bench,mutants,coverage` on commit d6254eb caught 96.7% of all and 90.0% of control mutants (29 of
30 and 18 of 20), with 99.5% line and 98.2% branch coverage.

| survivor on commit f69eb5c | caught by |
|---|---|
| the arm of the configuration target that remembers a dropped request | fabric resets during indirect accesses that write buffer pressure holds back (`test=fabric_reset`) |
| bit 1 of an older operation's stash slot in the P4 overlay | a RETRY of stash slot 2 under lookups of slot 0 (`test=new_flow`) |
| the AHB slave's reset-arrival flag | a core reset while an access waits out the quiet cycles after an ERROR (`test=core_reset`) |
| the member term of the heavy flag | a listed flow whose interval byte count restarts below the last entry (`test=topcount`) |

The other three change no port under inputs that the specification allows, so they remain:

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

The SCAN compare of decision copy 0 can't be reached at the ports, and no bench run makes
the heavy bit of a forwarded word come from the P8 word in the same cycle, so a fault there would
pass the bench. The four-state simulation runs on RTL elaborated by Yosys, because Icarus 13
can't read three constructs of the RTL. The Rev B outline step has run on runs r24, r25 and r28's routed
databases, and its routing only on the `gcd` example of the installed flow scripts. The ECO
stage's wire edit names its net and statements, and stops when a new route no longer holds them;
the check after it (`flow/v1_pairs.py`) covers the 23 nm corner rule of V1 cuts against cells'
own V1 only, not the wider rules V1.S.3 and V1.S.4. The chain re-order lengthens
the chains' wire by about 43% (run r23). The ECO stage's Vt swaps read each pass's slacks before
its first swap, because a slack read between swaps in the same session came out wrong (1.4 ns of
setup that a fresh session did not read, on run r24). A pass can therefore lower the slack of a
path through several swapped cells by more than the guard: the hold swap on run r24 took setup
from +5.5 ps to -1.1 ps, and the setup swap that follows it brought it back to +5.5 ps.

The design is not signed off.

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
| `make scan-shift`, `make four-state`, `make clock-report`, `make layout-checks`, `make revb-compare` | the project's own checks |

`.ci/run` calls `make ci` with 9 threads for the flow and 6 jobs for the function checks.
Stages are redone when the content of their inputs changes. Thread counts are pinned by
`THREADS` (4 by default).

`make signoff` keeps every sign-off run and own check as a result in `build/results/`, beside a
checksum of its inputs, and a later session reuses each result whose inputs are unchanged in
content, a failed one too (`flow/signoff.mk`). One job of 12 cores (a flow stage or a full
`signoff run`) runs at a time under a lock, with one job of 3 cores beside it, and nothing runs
beside a detailed route, which peaks at 38 GB of the machine's 47 (run r20). Rev B's route waits
for Rev A's full sign-off run and its clock and layout checks, so Rev A's results never wait for
Rev B. A level passes only on SIGNOFF PASS of one full run (a run with `--only` is no sign-off),
and `make signoff` exits non-zero while any result failed or was not reached. It ends with a
table of every result, its verdict, time and whether it was run or reused. A result is run again
by deleting its file (for example `build/results/flow_cache.result`), and an interrupted run
starts again from its beginning.

No `make signoff` has run from a clean checkout. From the run records, a full one is estimated at
about 15 hours: for Rev A 4 hours 6 minutes from synthesis through the detailed route at 12
threads in an empty build folder (run r29: 1 hour 53 minutes to the end of the global-route
repairs, 2 hours 13 minutes of detailed route), 14 minutes for the ECO stage, 17 for finish and
12 for the hand-off views (run r25), and about 3 hours 32 minutes for the full sign-off run
(run r27, beside run r28's stages); for Rev B about 3 hours of flow, its route being a route
from no wires, and another full sign-off run. The sign-off of slack, clocks, electrical and
crossings alone took 2 hours 24 minutes at `-j 4` (run r24), 2.3 hours of it in `clocks`.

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
