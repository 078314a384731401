"""Stream a routed DEF to GDS with the platform's cell layouts."""
import argparse
import os
import sys

import klayout.db as db


def platform_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds",
            "asap7sc7p5t_28_SL_220121a.gds"]

# Routing layers in the picture, GDS layer and colour
PICTURE_LAYERS = [("M2", 20, 0x3060ff), ("M3", 30, 0x20b040), ("M4", 40, 0xe08000),
                  ("M5", 50, 0xc000c0), ("M6", 60, 0xa0a0a0), ("die", 235, 0x000000)]


def stream(def_file, top_name, out_file, extra_lefs=(), extra_gds=(), black_boxes=()):
    technology = db.Technology()
    technology.load(platform_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The technology's LEF paths are relative and would be read from the DEF's
    # folder, where KLayout drops the vias with only a warning. Absolute paths
    # are given instead.
    lefdef = options.lefdef_config
    lefdef.lef_files = [platform_path("lef", "asap7_tech_1x_201209.lef")] + \
        [platform_path("lef", name) for name in CELL_LEFS] + [os.path.abspath(name) for name in extra_lefs]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("no cell %s in %s" % (top_name, def_file))

    # LEF views of the cells are replaced by the library layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in CELL_GDS:
        layout.read(platform_path("gds", name))
    for name in extra_gds:
        layout.read(name)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name in black_boxes:
            print("black box %s" % cell.name)
        elif cell.is_empty():
            print("ERROR cell %s has no layout" % cell.name)
            errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print("ERROR orphan cell %s" % cell.name)
            errors += 1
    print("cells %d, top %s, errors %d" % (merged.cells(), top_name, errors))
    if errors:
        sys.exit(1)
    merged.write(out_file)
    return merged


def picture(layout, top_name, image, size):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(top_name).cell_index(), index)
    view.clear_layers()
    for name, number, colour in PICTURE_LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, size, size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--image")
    parser.add_argument("--size", type=int, default=1600)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--gds", action="append", default=[], help="layout of a hardened block")
    parser.add_argument("--black-box", action="append", default=[], help="macro left without layout")
    arguments = parser.parse_args()

    layout = stream(arguments.def_file, arguments.top, arguments.out, arguments.lef, arguments.gds,
                    arguments.black_box)
    if arguments.image:
        picture(layout, arguments.top, arguments.image, arguments.size)


if __name__ == "__main__":
    main()
