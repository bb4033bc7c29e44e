#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_GROUPS = [
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.MULTILINE)
CHAINS = 16
ALTERNATING_CYCLES = 64

# read_liberty leaves out the integrated clock gate, so its latch and AND are written here
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def swap_scan_inputs(netlist, first, second):
    spans = []
    for name in (first, second):
        match = re.search(re.escape(verilog_name(name)) + r"\s*\(", netlist)
        if not match:
            fail(f"instance {name} not found in the netlist")
        pin = re.compile(r"\.SI\(([^)]*)\)").search(netlist, match.end())
        if not pin:
            fail(f"instance {name} has no SI connection")
        spans.append(pin.span(1))
    (start_a, end_a), (start_b, end_b) = sorted(spans)
    net_a = netlist[start_a:end_a]
    net_b = netlist[start_b:end_b]
    return netlist[:start_a] + net_b + netlist[end_a:start_b] + net_a + netlist[end_b:]


# The kit's Verilog models (platforms/asap7/verilog) hold RVT cells only, and under Verilator their
# UDP flops let a flop take the new value of a neighbour behind a clock gate. The cells are therefore
# built from the Liberty functions, whose flops update with nonblocking assignments.
def cell_models(used, work, platform):
    lib_dir = platform / "lib" / "NLDM"
    libraries = [lib_dir / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in THRESHOLDS for group in LIBERTY_GROUPS]
    for library in libraries:
        if not library.exists():
            fail(f"missing Liberty file {library}")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {work / 'cells.v'}\n"
    (work / "cells.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", 600) != 0:
        fail(f"yosys could not read the cell libraries, see {work / 'cells.log'}")

    modelled = set(re.findall(r"^module (\w+)\(", (work / "cells.v").read_text(), re.MULTILINE))
    extra = []
    missing = []
    for cell in sorted(used - modelled):
        if cell.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
        elif PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    (work / "cells_extra.v").write_text("\n".join(extra))
    return [work / "cells.v", work / "cells_extra.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-si", metavar="CHAIN:POSITION",
                        help="swap the SI connections of two neighbouring flops, to see a broken chain fail")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.exists():
        fail(f"missing netlist {args.netlist}")
    if not args.chains.exists():
        fail(f"missing chain list {args.chains}")

    chains = {entry["chain"]: entry for entry in json.loads(args.chains.read_text())["chains"]}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chain list holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    lengths = [len(chains[k]["flops"]) for k in range(CHAINS)]
    if min(lengths) == 0:
        fail("a chain is empty")

    # netlist, with a broken link on request
    netlist = args.netlist.read_text()
    if args.swap_si:
        chain, position = (int(value) for value in args.swap_si.split(":"))
        flops = chains[chain]["flops"]
        if not 0 <= position < len(flops) - 1:
            fail(f"position {position} is outside chain {chain}")
        netlist = swap_scan_inputs(netlist, flops[position], flops[position + 1])
        print(f"scan_shift: SI of {flops[position]} and {flops[position + 1]} swapped in chain {chain}")
    simulated_netlist = args.work / "netlist.v"
    simulated_netlist.write_text(netlist)

    models = cell_models(set(CELL_INSTANCE.findall(netlist)), args.work, platform)
    macro_models = sorted((ROOT / "models").glob("*.sv"))

    # stimulus and expected outputs
    # every SDFH stage inverts, so a chain of odd length returns the complement of what went in
    cycles = 2 * max(lengths) + ALTERNATING_CYCLES
    generator = random.Random(args.seed)
    stimulus = []
    for cycle in range(cycles):
        if cycle < ALTERNATING_CYCLES:
            stimulus.append(0x5555 if cycle % 2 else 0xAAAA)
        else:
            stimulus.append(generator.getrandbits(CHAINS))
    expected = []
    checked = []
    for cycle in range(cycles):
        value = 0
        mask = 0
        for k in range(CHAINS):
            source = cycle - lengths[k] + 1
            if source >= 0:
                bit = (stimulus[source] >> k) & 1
                value |= (bit ^ (lengths[k] & 1)) << k
                mask |= 1 << k
        expected.append(value)
        checked.append(mask)
    for name, words in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        (args.work / f"{name}.hex").write_text("".join(f"{word:04x}\n" for word in words))

    # build
    sources = [*map(str, models), *map(str, macro_models), str(simulated_netlist), str(ROOT / "tb" / "scan_shift_tb.sv")]
    if args.simulator == "verilator":
        objects = args.work / "obj"
        simulation = [str(objects / "Vscan_shift_tb")]
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-j", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects), *sources]
    else:
        binary = args.work / "scan_shift.vvp"
        simulation = ["vvp", "-n", str(binary)]
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *sources]
    start = time.monotonic()
    if run(command, args.work / "build.log", args.timeout) != 0:
        fail(f"{command[0]} failed, see {args.work / 'build.log'}")
    build_seconds = time.monotonic() - start

    # shift
    start = time.monotonic()
    plusargs = [f"+cycles={cycles}"] + [f"+{name}={args.work / (name + '.hex')}" for name in ("stimulus", "expected", "checked")]
    status = run([*simulation, *plusargs], args.work / "run.log", args.timeout)
    run_seconds = time.monotonic() - start
    log = (args.work / "run.log").read_text()
    if status != 0 or "SCAN DONE" not in log:
        fail(f"simulation stopped (exit {status}), see {args.work / 'run.log'}")

    results = {int(k): (int(compared), int(mismatches), int(first)) for k, compared, mismatches, first in
               re.findall(r"^SCAN chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", log, re.MULTILINE)}
    passed = True
    for k in range(CHAINS):
        if k not in results:
            print(f"chain {k:2d}  no result")
            passed = False
            continue
        compared, mismatches, first = results[k]
        flushed = mismatches == 0 and compared == cycles - lengths[k] + 1
        passed &= flushed
        note = "flushed" if flushed else f"FAILED, first mismatch at cycle {first}"
        print(f"chain {k:2d}  {chains[k]['clock']:4s}  length {lengths[k]:5d}  bits compared {compared:5d}  "
              f"mismatches {mismatches:5d}  {note}")
    print(f"scan_shift: {cycles} shift cycles in {args.simulator}, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
