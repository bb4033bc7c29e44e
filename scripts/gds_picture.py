"""Picture of a GDS: the routing layers M2 to M7, fitted to the die.

Usage: gds_picture.py GDS PNG [--width N]
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# GDS number, colour and KLayout dither pattern (0 solid, higher numbers sparser stipples), so
# that the upper layers, which carry the power straps, leave the lower ones visible
LAYERS = [
    (20, 0x9ecae1, 0),  # M2
    (30, 0x74c476, 0),  # M3
    (40, 0xfd8d3c, 0),  # M4
    (50, 0x9e9ac8, 5),  # M5
    (60, 0xe7298a, 9),  # M6
    (70, 0x525252, 9),  # M7
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"gds_picture: {args.gds} not found")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    if layout.top_cells() == []:
        sys.exit(f"gds_picture: {args.gds} has no top cell")
    # the kit's GDS numbers of M2 to M7, lower layers first so that upper ones lie on top
    view.clear_layers()
    for number, colour, dither in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"gds_picture: {args.gds} is empty")
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {args.width} x {height} pixels, die {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
