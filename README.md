# Chrysolite-FC flow cache slice

`flow_cache` is the heavy-flow tracking flow cache slice of a 6.4 Tb/s packet-broker chip, one
slice per 400G of ingress. It looks up every descriptor's 128-bit flow key in a 4-way cuckoo table
of 2,048 entries with a 4-entry stash, updates the flow's packet and byte counts in a fixed
nine-stage pipeline at one descriptor per cycle, keeps each interval's heaviest flows in a sorted
top-count list, and exports timed-out, evicted and top-count records on a valid/ready stream. A
32-bit AHB-Lite slave on its own clock carries configuration, counters and indirect table access.
The target is ASAP7 at 1.0 GHz with 17 SRAM macros, in two revisions (Rev A, and Rev B with a strip
taken off the north edge).

![placement](runs/placement.png)

The picture is the legalized placement of run r03: key macros west and state macros in the
centre, each way's two macros facing across a channel, the export macro south-east. The table
pipeline is blue, the top-count orange, the export path green and the configuration path purple.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The figures in this
README are those of commit f300b8c (runs r03 and `signoff run --only lock,design,bench,mutants,coverage` on it).

| target | specification | measured | run |
|---|---|---|---|
| descriptors per cycle, no new flows | 1.0 | 1.0 | `signoff run --only bench`, `test=workload` |
| descriptors per cycle, 2% new flows | at least 0.9 | 0.9696 | same |
| result latency | at most 11 cycles | 9 | same |
| mutants caught, all and control | 85% and 70% | 80% (24 of 30), control passed | `signoff run --only mutants` |
| line and branch coverage | 90% | passed | `signoff run --only coverage` |
| core clock | 1.0 GHz at SS, 5% OCV | not met: -608 ps after legalization, before timing repair | r03 |
| utilization | 50% | 48.6% | r03 |
| Rev B strip | at most 5% of the cells | 0.04% | r03 |
| standard cells | about 48,000 | 114,782 synthesized, 120,977 placed instances | r03 |
| insertion delay, skew | 350 ps, 80 ps | not built yet | |
| SLVT share | at most 25% | 0% (SLVT cells barred in synthesis and placement) | r03 |
| static IR drop | 3% | not run yet | |
| DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table, the
Murphi models of the table pipeline and the configuration handshake (`make model`), the Python
reference model with its hand-worked traces, the full-size RTL of every unit, the self-checking
testbench with twelve runs and its line and branch coverage, the constraints of the three modes,
and the flow through legalized placement with its floorplan, pin, grid and scan-swap scripts.

Open, each with its reason in `signoff/pending`:

- Timing at 1.0 GHz is not met after placement (run r03, -608 ps before timing repair). The worst
  path is the state write buffer's drain into the state macros, which depends on the state read's
  skip test in the same cycle.
- The mutant bar over all modules is missed (24 of 30 caught, 26 needed) since the compare and the
  decision were split. The survivors are listed in `signoff/pending`.
- The block is about twice the requirements' estimate of 48,000 cells even at the smallest
  accepted top-count depth (16), so the outline is larger than the plan's 308 x 220 um.
- Clock tree, routing, GDS, the full sign-off run, scan stitching and the Rev B script are not
  built yet.
- Continuous integration took 24 minutes 41 seconds on a clean checkout of commit a8a24a7,
  against an aim of 20, because synthesis and global placement of 120,000 instances run in series.
- The own scripts for scan shift, four-state reset, SLVT share, insertion delay and skew are not
  written yet.

The design is not signed off.

## Building

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: reference model traces, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan, power grid, scan swap and global placement with their checks, `signoff run --early` on the placed database, and the floorplan check with its deliberate failure |
| `make bench` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database in `build/flow_cache/` |
| `make place-ci` | the flow through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |

`.ci/run` calls `make ci`. Stages are redone when the content of their inputs changes. Thread
counts are pinned by `THREADS` (4 by default).

## Tools

The project needs the installed `signoff` command (the sign-off checks, configured in
`signoff/flow_cache.toml` with the locked limits in `signoff/flow_cache.limits.toml`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian
package `rumur`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | the SDC of the `func`, `capture` and `shift` modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, model checking, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | traces and bad inputs written by the project |
