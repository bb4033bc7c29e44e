#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"four_state: {message}")
    print("FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--fault", default="none", help="bench fault to apply, for the failing test")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + [str(path.relative_to(ROOT)) for path in sorted((ROOT / "models").glob("*.sv"))]
    for source in sources:
        if not (ROOT / source).exists():
            fail(f"missing source {source}")

    # Icarus 13 stops on fc_pipeline.sv (an elaboration assertion on a member of an unpacked
    # struct array) and on fc_write_buffer.sv (a loop index in an array select), so the RTL is
    # elaborated by read_slang and written back as plain Verilog. Only proc runs, so every
    # register and undefined value stays, and if and case become X-accurate muxes.
    elaborated = work / "flow_cache_elab.v"
    script = work / "elaborate.ys"
    script.write_text(
        f"read_slang --ignore-assertions --top {design['top']} {' '.join(sources)}\n"
        f"hierarchy -check -top {design['top']}\n"
        "proc\n"
        "bwmuxmap\n"
        "opt_clean\n"
        f"write_verilog -noattr {elaborated}\n")
    start = time.monotonic()
    if run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", args.timeout) != 0:
        fail(f"elaboration failed, see {work / 'elaborate.log'}")

    binary = work / "four_state.vvp"
    if run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(elaborated),
            "tb/four_state_tb.sv"], work / "compile.log", args.timeout) != 0:
        fail(f"iverilog failed, see {work / 'compile.log'}")
    build_seconds = time.monotonic() - start

    start = time.monotonic()
    status = run(["vvp", "-n", str(binary), f"+fault={args.fault}"], work / "run.log", args.timeout)
    run_seconds = time.monotonic() - start
    lines = [line for line in (work / "run.log").read_text().splitlines() if line.startswith("FOUR-STATE")]
    for line in lines:
        print(line)
    print(f"four_state: build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    passed = status == 0 and lines and lines[-1] == "FOUR-STATE PASS" and not any("FAIL" in line for line in lines)
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
