#!/usr/bin/env python3

import argparse
import json
import re
import sys

UTILIZATION_PCT = 50.0
UTILIZATION_TOLERANCE_PCT = 3.0
LIMIT_LINE = 0.85
REVB_STRIP = 0.09
REVB_CELL_SHARE = 0.05
NARROW_GAP_UM = 14.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CELL = re.compile(r"^SDFHx[1-4]_ASAP7_75t_")
# the two flops of the core reset synchronizer have an asynchronous clear, which no scan cell offers
NON_SCAN_FLOPS = [re.compile(r"^u_core_reset[./].*$")]


def edge_of(name):
    if name.startswith("in_"):
        return "west"
    if name.startswith("res_") or name.startswith("exp_"):
        return "east"
    if name.startswith("h") and name not in ("hclk", "hresetn"):
        return "north"
    return "south"


def side_of(box, die):
    x1, y1, x2, y2 = box
    distances = {
        "west": x1 - die[0],
        "east": die[2] - x2,
        "south": y1 - die[1],
        "north": die[3] - y2,
    }
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(report, settings):
    misses = []
    core = report["core"]
    die = report["die"]
    core_height = core[3] - core[1]
    limit_y = core[1] + LIMIT_LINE * core_height

    # utilization
    core_area = (core[2] - core[0]) * core_height
    used = report["cell_area"] + report["tap_area"] + report["macro_area"]
    utilization = 100.0 * used / core_area
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT}% of {UTILIZATION_PCT}%")

    # keep-outs
    if report["cells_in_blockages"]:
        misses.append(f"{report['cells_in_blockages']} standard cells lie in blocked gaps")

    # Rev B strip
    strip_y = core[3] - REVB_STRIP * core_height
    centres = report["cell_centres_y"]
    in_strip = sum(1 for y in centres if y > strip_y)
    share = in_strip / max(len(centres), 1)
    if share > REVB_CELL_SHARE:
        misses.append(f"Rev B strip holds {100 * share:.1f}% of the standard cells, more than {100 * REVB_CELL_SHARE:.0f}%")

    # pins
    for pin in report["pins"]:
        name = pin["name"]
        wanted = edge_of(name)
        actual = side_of(pin["box"], die)
        if actual != wanted:
            misses.append(f"pin {name} is on the {actual} edge, not the {wanted} edge")
        if wanted != "north" and pin["box"][3] > limit_y:
            misses.append(f"pin {name} lies above the 85% line ({pin['box'][3]:.2f} > {limit_y:.2f} um)")
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append(f"pin {name} is on {pin['layer']}, outside M2 to M7")

    # macros
    pairs = {}
    for macro in report["macros"]:
        name = macro["name"]
        box = macro["box"]
        if box[3] > limit_y + 1e-3:
            misses.append(f"macro {name} reaches above the 85% line")
        if macro["master"] == "fakeram7_64x256":
            if macro["orient"] != "R0":
                misses.append(f"export macro {name} is {macro['orient']}, not R0 with its pins to the west")
            continue
        kind = "state" if "state" in name else "key"
        way = re.search(r"way\D*(\d+)", name)
        bank = re.search(r"bank\D*(\d+)", name)
        if not way or not bank:
            misses.append(f"macro {name} has no way or bank number")
            continue
        pairs.setdefault((kind, int(way.group(1))), {})[int(bank.group(1))] = macro
    for (kind, way), banks in sorted(pairs.items()):
        if set(banks) != {0, 1}:
            misses.append(f"{kind} way {way} does not have both banks")
            continue
        low, high = banks[0], banks[1]
        if low["orient"] != "MY" or high["orient"] != "R0":
            misses.append(f"{kind} way {way} is {low['orient']}/{high['orient']}, not MY/R0")
        channel = high["box"][0] - low["box"][2]
        if channel < NARROW_GAP_UM or abs(low["box"][1] - high["box"][1]) > 1e-3:
            misses.append(f"{kind} way {way} banks do not face one channel of at least {NARROW_GAP_UM} um ({channel:.2f} um)")
    south_row = [m for m in report["macros"] if abs(m["box"][1] - core[1]) < 1e-3]
    if len(south_row) < 9:
        misses.append(f"only {len(south_row)} macros are flush with the south core edge")
    for index, first in enumerate(report["macros"]):
        for second in report["macros"][index + 1:]:
            if overlaps(first["box"], second["box"]):
                misses.append(f"macros {first['name']} and {second['name']} overlap")

    # routing layers
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    if layers != ["M2", "M7"] or [report["min_routing_layer"], report["max_routing_layer"]] != layers:
        misses.append(f"signal layers are {layers} in the settings and {report['min_routing_layer']} to {report['max_routing_layer']} in the run, not M2 to M7")

    # scan
    plain = [name for name, master in report["sequential"]
             if not SCAN_CELL.match(master) and not any(p.match(name) for p in NON_SCAN_FLOPS)]
    for name in plain[:10]:
        misses.append(f"flop {name} is not a scan flop")
    if len(plain) > 10:
        misses.append(f"{len(plain) - 10} more flops are not scan flops")
    scan = sum(1 for name, master in report["sequential"] if SCAN_CELL.match(master))

    figures = {
        "utilization_pct": round(utilization, 2),
        "revb_strip_cell_pct": round(100 * share, 2),
        "scan_flops": scan,
        "plain_flops": len(plain),
        "cells": len(centres),
        "blockages": len(report["blockages"]),
    }
    return misses, figures


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by flow/floorplan_report.tcl")
    parser.add_argument("--settings", default="flow/flow.mk")
    args = parser.parse_args()
    try:
        with open(args.report) as file:
            report = json.load(file)
        settings = read_settings(args.settings)
        misses, figures = check(report, settings)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_floorplan: cannot check {args.report}: {error}")
        return 2
    for key, value in figures.items():
        print(f"{key} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print("FLOORPLAN FAIL" if misses else "FLOORPLAN PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
