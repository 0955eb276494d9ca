"""Layout picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    kit = os.environ.get("KIT_BUILD", "build/kit")
    def_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "5_place.def")
    png = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "place.png")
    lefs = [os.environ.get("TECH_LEF", "")] + os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            print("picture: missing %s" % path)
            return 1

    # read the placed DEF with the reduced stack's layer map
    technology = db.Technology()
    technology.load(os.path.join(kit, "klayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    print("picture: reading %s" % def_file)
    layout.read(def_file, options)
    top = layout.top_cell()

    # flatten cell outlines, macros and the die into a plain layout of three layers
    outline = layout.find_layer("DIEAREA")
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            macros.insert(instance.bbox())
    shapes = top.begin_shapes_rec(outline)
    shapes.min_depth = 1
    cells = db.Region(shapes).merged() - macros
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("picture")
    cell_layer = picture.layer(1, 0)
    macro_layer = picture.layer(2, 0)
    die_layer = picture.layer(3, 0)
    canvas.shapes(cell_layer).insert(cells)
    canvas.shapes(macro_layer).insert(macros)
    canvas.shapes(die_layer).insert(top.bbox())
    print("picture: %d macros" % macros.count())

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("inst-visible", "false"), ("min-inst-label-size", "100000")):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(macro_layer, 0x4a78b0, 0, 0x1f3f66), (cell_layer, 0xa0a0a0, 0, 0xa0a0a0), (die_layer, 0xffffff, 1, 0x000000)]
    for index, fill, dither, frame in styles:
        info = picture.get_info(index)
        properties = lay.LayerProperties()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    width = 800
    box = canvas.dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print("picture: wrote %s (%d x %d px)" % (png, width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
