#!/usr/bin/env python3

import argparse
import json
import re
import sys

MAX_MOVED_SHARE = 0.2
TOLERANCE_UM = 0.0005
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
# a cell's function is its name before the drive strength, which may end in f (BUFx6f) or DC
# (ICGx8DC); the flavour (R, L, SL) and the strength may change, the function may not. Buffers and
# hold buffers share one function, Y = A, so a resize between them is a size change (Rev B's global
# route repair took four HB1xp67 to BUFx2 on run r38).
CELL_FUNCTION = re.compile(r"^(\w+?)x(p?\d+(?:f|DC)?)_ASAP7_75t_[A-Z]+$")


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def function_of(master):
    if BUFFER_CELL.match(master):
        return "buffer"
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


def shifted(shapes, dy):
    return [{"layer": s["layer"], "box": [s["box"][0], s["box"][1] - dy, s["box"][2], s["box"][3] - dy]} for s in shapes]


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    key = lambda shape: (shape["layer"], shape["box"])
    return all(a["layer"] == b["layer"] and same(a["box"], b["box"])
               for a, b in zip(sorted(first, key=key), sorted(second, key=key)))


def check(rev_a, rev_b, strip):
    misses = []

    # outline
    for name in ("die", "core"):
        wanted = rev_a[name][:3] + [rev_a[name][3] - strip]
        if not same(rev_b[name], wanted):
            misses.append(f"{name} is {rev_b[name]}, not {[round(v, 3) for v in wanted]}")

    # pins
    pins_a = {pin["name"]: pin["shapes"] for pin in rev_a["pins"]}
    pins_b = {pin["name"]: pin["shapes"] for pin in rev_b["pins"]}
    if not pins_a:
        misses.append("Rev A has no pins")
    for name in sorted(set(pins_a) ^ set(pins_b)):
        misses.append(f"pin {name} is in only one revision")
    edges = {}
    north = []
    for name in sorted(set(pins_a) & set(pins_b)):
        shapes_a = pins_a[name]
        shapes_b = pins_b[name]
        if not shapes_a or not shapes_b:
            misses.append(f"pin {name} is not placed in both revisions")
            continue
        edge = edge_of(shapes_a[0]["box"], rev_a["die"])
        edges[edge] = edges.get(edge, 0) + 1
        if edge != "north":
            if not same_shapes(shapes_a, shapes_b):
                misses.append(f"{edge} pin {name} moved from {shapes_a[0]['box']} to {shapes_b[0]['box']}")
            continue
        if not same_shapes(shifted(shapes_a, strip), shapes_b):
            misses.append(f"north pin {name} is at {shapes_b[0]['box']}, not moved down by {strip} um from {shapes_a[0]['box']}")
        box = shapes_b[0]["box"]
        if edge_of(box, rev_b["die"]) != "north" or abs(box[3] - rev_b["die"][3]) > TOLERANCE_UM:
            misses.append(f"north pin {name} does not reach the Rev B north edge")
        north.append((shapes_a[0]["box"][0], shapes_b[0]["box"][0], name))
    order_a = [name for _, _, name in sorted(north)]
    order_b = [name for _, _, name in sorted(north, key=lambda item: item[1])]
    if order_a != order_b:
        first = next(index for index, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
        misses.append(f"north pins change order at position {first} ({order_a[first]} against {order_b[first]})")

    # macros
    macros_a = rev_a["macros"]
    macros_b = rev_b["macros"]
    for name in sorted(set(macros_a) ^ set(macros_b)):
        misses.append(f"macro {name} is in only one revision")
    moved_macros = [name for name in sorted(set(macros_a) & set(macros_b)) if macros_a[name] != macros_b[name]]

    # standard cells
    cells_a = rev_a["cells"]
    cells_b = rev_b["cells"]
    if not cells_a:
        misses.append("Rev A has no standard cells")
    common = set(cells_a) & set(cells_b)
    moved = sorted(name for name in common if cells_a[name][1:] != cells_b[name][1:])
    resized = sorted(name for name in common if cells_a[name][0] != cells_b[name][0])
    removed = sorted(set(cells_a) - set(cells_b))
    added = sorted(set(cells_b) - set(cells_a))
    limit = MAX_MOVED_SHARE * len(cells_a)
    if len(moved) > limit:
        misses.append(f"{len(moved)} of {len(cells_a)} standard cells moved, more than {int(limit)}")
    for name in resized:
        if function_of(cells_a[name][0]) != function_of(cells_b[name][0]):
            misses.append(f"cell {name} changed function, {cells_a[name][0]} to {cells_b[name][0]}")
    for name in removed:
        if not BUFFER_CELL.match(cells_a[name][0]):
            misses.append(f"cell {name} ({cells_a[name][0]}) was removed and is not a buffer")
    for name in added:
        if not BUFFER_CELL.match(cells_b[name][0]):
            misses.append(f"cell {name} ({cells_b[name][0]}) was added and is not a buffer")

    figures = {
        "strip_um": strip,
        "pins_by_edge": " ".join(f"{edge} {count}" for edge, count in sorted(edges.items())),
        "standard_cells": len(cells_a),
        "cells_moved": len(moved),
        "cells_moved_pct": round(100.0 * len(moved) / max(len(cells_a), 1), 2),
        "cells_resized": len(resized),
        "cells_added": len(added),
        "cells_removed": len(removed),
        "taps": f"{rev_a['taps']} to {rev_b['taps']}",
        "macros_moved": ", ".join(f"{name} {macros_a[name][1:3]} to {macros_b[name][1:3]}" for name in moved_macros) or "none",
    }
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rev_a", help="JSON of Rev A written by scripts/revb_report.tcl")
    parser.add_argument("rev_b", help="JSON of Rev B written by scripts/revb_report.tcl")
    parser.add_argument("--strip", type=float, required=True, help="height of the Rev B strip in um")
    args = parser.parse_args()
    try:
        with open(args.rev_a) as file:
            rev_a = json.load(file)
        with open(args.rev_b) as file:
            rev_b = json.load(file)
        misses, figures = check(rev_a, rev_b, args.strip)
    except (OSError, ValueError, KeyError, IndexError, TypeError, StopIteration) as error:
        print(f"revb_compare: cannot compare {args.rev_a} and {args.rev_b}: {error}")
        print("REVB FAIL")
        return 1
    for key, value in figures.items():
        print(f"{key} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print("REVB FAIL" if misses else "REVB PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
