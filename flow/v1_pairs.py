#!/usr/bin/env python3
"""Routed V1 cuts that stand corner to corner too close to a cell's own V1.

The layout deck spaces two V1 cuts that face corner to corner by 23 nm where both have a 5 nm M2
end-cap (V1.S.2), while the technology LEF gives the router only the 18 nm spacing of V1. The
router therefore can put a pin's access cut beside a V1 inside a cell (ICG and SDFH draw their
own): run r26 had one such pair, 4 nm by 18 nm apart, the deck's only V1.S.2 marker. This lists each
routed VIA12 cut of a signal net whose corner lies under 23 nm from the corner of a cell's V1 with
no overlap in either axis, as lines of 'NET X1 Y1 X2 Y2', the cell's cut in database units. The
wider corner rules (V1.S.3, 30 nm with neither end-cap, and V1.S.4, 27 nm with one) are left to the
deck: V1.S.4 is broken by the kit's own cells and not judged, and run r26 had no V1.S.3 marker,
while some thousands of SDFH clock-pin cuts stand 18 nm by 18 nm (25.5 nm) from the cell's V1. The ECO stage keeps the
router off those cuts and routes the nets again. It reads the DEF for the nets' cuts, and the DEF
with the kit's LEFs and GDS for the cells' cuts.
"""

import argparse
import re
import sys

import klayout.db as db

LIMIT_NM = 23.0


def routed_cuts(def_file):
    """(net, x, y) of each VIA12 in the routing of signal nets, in DEF units"""
    cuts = []
    units = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")
    with open(def_file) as stream:
        for line in stream:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if not (text.startswith("+ ROUTED") or text.startswith("NEW")):
                continue
            x = y = None
            for match in point.finditer(text):
                if match.group(1) is not None:
                    if match.group(1) != "*":
                        x = int(match.group(1))
                    if match.group(2) != "*":
                        y = int(match.group(2))
                elif match.group(3) == "VIA12" and x is not None:
                    cuts.append((net, x, y))
    if units is None or not in_nets:
        raise SystemExit(f"v1_pairs: no units or no NETS section in {def_file}")
    return units, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--via-half-nm", type=float, default=9.0, help="half width of the VIA12 cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, cuts = routed_cuts(args.def_file)
    if not cuts:
        print("v1_pairs: the DEF has no VIA12 in its nets")
        return 1

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    v1 = layout.find_layer(21, 0)
    if v1 is None:
        print("v1_pairs: no V1 layer (21/0) in the layout")
        return 1

    # the cells' own cuts: every V1 below a placed cell that is not a via
    cell_cuts = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA"):
            continue
        shapes = layout.begin_shapes(inst.cell, v1)
        while not shapes.at_end():
            cell_cuts.insert(shapes.shape().polygon.transformed(inst.cplx_trans * shapes.trans()))
            shapes.next()
    if cell_cuts.is_empty():
        print("v1_pairs: no cell has a V1 of its own; the cells' GDS was not read")
        return 1

    scale = 1.0 / (units * layout.dbu)
    half = int(round(args.via_half_nm * 1e-3 / layout.dbu))
    limit = LIMIT_NM * 1e-3 / layout.dbu
    reach = int(limit) + 1
    nets = {}
    routed = db.Region()
    for net, x, y in cuts:
        cx, cy = int(round(x * scale)), int(round(y * scale))
        nets.setdefault((cx, cy), set()).add(net)
        routed.insert(db.Box(cx - half, cy - half, cx + half, cy + half))
    # cuts near any cell cut first, by region operations, then each of those against its neighbours
    near = routed.interacting(cell_cuts.sized(reach))
    close = cell_cuts.interacting(near.sized(reach))
    grid = {}
    for polygon in close.each():
        box = polygon.bbox()
        grid.setdefault((box.center().x // 1000, box.center().y // 1000), []).append(box)
    pairs = []
    to_def = 1.0 / scale
    for polygon in near.each():
        cut = polygon.bbox()
        gx, gy = cut.center().x // 1000, cut.center().y // 1000
        for box in [b for i in (-1, 0, 1) for j in (-1, 0, 1) for b in grid.get((gx + i, gy + j), [])]:
            dx = max(box.left - cut.right, cut.left - box.right)
            dy = max(box.bottom - cut.top, cut.bottom - box.top)
            if dx > 0 and dy > 0 and (dx * dx + dy * dy) ** 0.5 < limit:
                for net in sorted(nets.get((cut.center().x, cut.center().y), {"?"})):
                    pairs.append((net, [int(round(value * to_def)) for value in (box.left, box.bottom, box.right, box.top)],
                                  dx * layout.dbu * 1e3, dy * layout.dbu * 1e3))
    if any(net == "?" for net, _, _, _ in pairs):
        print("v1_pairs: a close cut matches no net's VIA12")
        return 1
    with open(args.out, "w") as stream:
        for net, box, _, _ in pairs:
            stream.write(f"{net} {' '.join(map(str, box))}\n")
    for net, box, dx, dy in pairs:
        print(f"v1_pairs: {net} cut {dx:.1f} nm by {dy:.1f} nm from a cell's V1 at {box}")
    print(f"v1_pairs: {len(cuts)} routed VIA12 cuts, {near.count()} near a cell cut, {cell_cuts.count()} cell V1 cuts, {len(pairs)} pairs under {LIMIT_NM:g} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
