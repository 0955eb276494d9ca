"""Routed layout picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

SCRIPT = "route_picture"


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "9_final.gds")
    png = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "route.png")
    for path in (gds,):
        if not os.path.isfile(path):
            print("%s: missing %s" % (SCRIPT, path))
            return 1

    # show the routing layers M2 to M7 in solid colours, lower layers first
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    print("%s: reading %s" % (SCRIPT, gds))
    view.load_layout(gds, True)
    colours = {20: 0x9fb8d8, 30: 0xa8d5a2, 40: 0xf2c38b, 50: 0xe0787a, 60: 0xb08fd0, 70: 0x505a66, 100: 0x000000}
    view.clear_layers()
    for number, colour in colours.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0@1" % number
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == 100 else 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(png, 800, 630)
    print("%s: wrote %s" % (SCRIPT, png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
