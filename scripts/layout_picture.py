import os
import sys

import klayout.db as db
import klayout.lay as lay

# fill colour of each unit, by instance name prefix
UNITS = [
    ("u_pipeline", 0x3b7dd8),
    ("u_topcount", 0xd8863b),
    ("u_export", 0x3bb273),
    ("u_config", 0xa23bd8),
    ("", 0x909090),
]
MACRO_COLOUR = 0x404040


def read_placed(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_64x256.lef",
    )]
    lefdef.produce_cell_outlines = True
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "NAME"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main(def_path, png_path, width=640):
    source = read_placed(def_path)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("picture")
    layers = [picture.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = picture.layer(100, 0)
    outline_layer = picture.layer(101, 0)

    for instance in top.each_inst():
        name = str(instance.property("NAME") or "")
        child = instance.cell
        box = instance.bbox()
        if child.name.startswith("fakeram"):
            cell.shapes(macro_layer).insert(box)
            continue
        if not name or child.name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
            continue
        for index, (prefix, _) in enumerate(UNITS):
            if name.startswith(prefix):
                cell.shapes(layers[index]).insert(box)
                break
    cell.shapes(outline_layer).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    for number, (_, colour) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source_spec, colour in ((f"100/0@{index + 1}", MACRO_COLOUR), (f"101/0@{index + 1}", 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = source_spec
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if colour == MACRO_COLOUR else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    height = int(width * top.dbbox().height() / top.dbbox().width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
