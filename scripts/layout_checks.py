#!/usr/bin/env python3

import argparse
import json
import re
import sys

# the macros hold 29% of the core and do not grow, so the 8 to 24% that cells grow between
# the scan netlist and routing moves utilization by less than two points either side of 50%
UTILIZATION_PCT = 50.0
UTILIZATION_BAND_PCT = 3.0
MAX_SLVT_PCT = 25.0
EDGE_TOLERANCE_UM = 0.5

EDGES = [
    ("west", re.compile(r"^in_")),
    ("east", re.compile(r"^(res|exp)_")),
    ("south", re.compile(r"^(clk|hclk|rst_n|hresetn|test_mode|scan_\w+)(\[\d+\])?$")),
    ("north", re.compile(r"^h")),
]


def edge_of(name):
    for edge, pattern in EDGES:
        if pattern.match(name):
            return edge
    return None


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def check(report):
    misses = []
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    used = report["cell_area"] + report["tap_area"] + report["macro_area"]
    utilization = 100.0 * used / core_area
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_BAND_PCT:
        misses.append(f"utilization {utilization:.2f}% is outside {UTILIZATION_PCT:.0f} +/- {UTILIZATION_BAND_PCT:.0f}%")

    # threshold voltages
    cells = report["cell_count"]
    if cells == 0:
        misses.append("no standard cells")
        slvt = 0.0
    else:
        slvt = 100.0 * report["slvt_count"] / cells
    if slvt > MAX_SLVT_PCT:
        misses.append(f"SLVT share {slvt:.2f}% of {cells} cells is over {MAX_SLVT_PCT:.0f}%")

    # pin sides
    if not report["pins"]:
        misses.append("no pins")
    for pin in report["pins"]:
        name = pin["name"]
        wanted = edge_of(name)
        if wanted is None:
            misses.append(f"pin {name} belongs to no edge")
            continue
        if not pin["shapes"]:
            misses.append(f"pin {name} is not placed")
            continue
        for shape in pin["shapes"]:
            side, distance = side_of(shape["box"], report["die"])
            if side != wanted or distance > EDGE_TOLERANCE_UM:
                misses.append(f"pin {name} is on the {side} edge {distance:.2f} um in, not on the {wanted} edge")

    figures = {
        "utilization_pct": round(utilization, 2),
        "slvt_pct": round(slvt, 2),
        "cells": cells,
        "slvt_cells": report["slvt_count"],
        "pins": len(report["pins"]),
    }
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by scripts/layout_report.tcl")
    args = parser.parse_args()
    try:
        with open(args.report) as file:
            report = json.load(file)
        misses, figures = check(report)
    except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
        print(f"layout_checks: cannot check {args.report}: {error}")
        print("LAYOUT FAIL")
        return 1
    for key, value in figures.items():
        print(f"{key} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print("LAYOUT FAIL" if misses else "LAYOUT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
