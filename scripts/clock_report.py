#!/usr/bin/env python3

import argparse
import sys

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
CORNERS = ["ss", "ff"]
MACRO_SINKS = 17


def read_reports(paths):
    corners = {}
    current = None
    for path in paths:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "corner" and len(words) >= 2:
                    current = corners.setdefault(words[1], {"sinks": {}, "unclocked": []})
                elif current is None:
                    raise ValueError(f"{path}:{number}: a sink before any corner line")
                elif words[0] == "sink" and len(words) == 4 and words[1] in ("flop", "macro"):
                    current["sinks"][words[2]] = (words[1], float(words[3]))
                elif words[0] == "unclocked" and len(words) == 2:
                    current["unclocked"].append(words[1])
                else:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return corners


def check(corners, wanted):
    misses = []
    figures = []
    for corner in wanted:
        if corner not in corners:
            misses.append(f"corner {corner} is missing")
            continue
        sinks = corners[corner]["sinks"]
        for name in corners[corner]["unclocked"][:10]:
            misses.append(f"{corner}: {name} has no clock arrival")
        if not sinks:
            misses.append(f"{corner}: no clock sinks")
            continue
        arrivals = [time for kind, time in sinks.values()]
        macros = [name for name, (kind, time) in sinks.items() if kind == "macro"]
        insertion = max(arrivals)
        skew = insertion - min(arrivals)
        earliest = min(sinks, key=lambda name: sinks[name][1])
        latest = max(sinks, key=lambda name: sinks[name][1])
        figures.append((corner, insertion, skew, len(sinks), len(macros), earliest, latest))
        if len(macros) != MACRO_SINKS:
            misses.append(f"{corner}: {len(macros)} SRAM clock pins among the sinks, not {MACRO_SINKS}")
        if insertion > MAX_INSERTION_PS:
            misses.append(f"{corner}: insertion delay {insertion:.1f} ps is over {MAX_INSERTION_PS:.0f} ps ({latest})")
        if skew > MAX_SKEW_PS:
            misses.append(f"{corner}: skew {skew:.1f} ps is over {MAX_SKEW_PS:.0f} ps ({earliest} to {latest})")
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="sink arrivals written by scripts/clock_report.tcl")
    args = parser.parse_args()
    try:
        corners = read_reports(args.reports)
    except (OSError, ValueError) as error:
        print(f"clock_report: {error}")
        print("CLOCK FAIL")
        return 1
    misses, figures = check(corners, CORNERS)
    print(f"{'corner':8}{'insertion ps':>14}{'skew ps':>10}{'sinks':>8}{'SRAMs':>7}")
    for corner, insertion, skew, count, macros, earliest, latest in figures:
        print(f"{corner:8}{insertion:14.1f}{skew:10.1f}{count:8}{macros:7}")
    for corner, insertion, skew, count, macros, earliest, latest in figures:
        print(f"{corner} earliest {earliest}, latest {latest}")
    for miss in misses:
        print(f"MISS {miss}")
    print("CLOCK FAIL" if misses else "CLOCK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
