"""Floorplan picture of the final database"""

import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

SCRIPT = "floorplan_picture"

# Okabe-Ito colours, which stay distinct for the common colour-vision deficiencies
GROUP_COLOURS = {
    "lane array": 0x56b4e9,
    "quantizer": 0xe69f00,
    "reconstruction": 0x009e73,
    "sequencer": 0xcc79a7,
    "register file": 0xf0e442,
    "arbiters and top level": 0x0072b2,
    "clock tree and repair cells": 0x8c8c8c,
}
MACRO_FILL = 0xeeeeee
PIN_EDGE_FILL = 0x404040
INK = 0x000000
CORE_LINE = 0x808080

# Picture geometry, with margins in pixels of the small picture and lengths in um
SMALL_WIDTH = 800
WEST_MARGIN_PX = 60
EAST_MARGIN_PX = 6
TOP_MARGIN_PX = 6
TEXT_UM = 4.0
MACRO_TEXT_UM = 4.0
PIN_STUB_UM = 2.0
PIN_EDGE_UM = 1.2
ROW_UM = 8.0
SCALE_BAR_UM = 50
OVERSAMPLING = 2

# Glyph advance of the KLayout stick font as a fraction of the text size, with a little to spare
GLYPH_ADVANCE = 0.85


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    boxes_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "floorplan_boxes.json")
    outputs = sys.argv[2:] or ["%s:800" % os.path.join(build, "floorplan.png"),
                               "%s:1600" % os.path.join(build, "floorplan_large.png")]
    if not os.path.isfile(boxes_file):
        print("%s: missing %s" % (SCRIPT, boxes_file))
        return 1
    print("%s: reading %s" % (SCRIPT, boxes_file), flush=True)
    with open(boxes_file) as handle:
        plan = json.load(handle)
    names = [group["name"] for group in plan["groups"]]
    if sorted(names) != sorted(GROUP_COLOURS):
        print("%s: cell groups %s do not match the colours of %s" % (SCRIPT, ", ".join(names),
                                                                     ", ".join(GROUP_COLOURS)))
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / plan["dbu_per_micron"]
    canvas = layout.create_cell(plan["design"])
    die = db.Box(*plan["die"]).to_dtype(layout.dbu)
    core = db.Box(*plan["core"]).to_dtype(layout.dbu)
    scale = (SMALL_WIDTH - WEST_MARGIN_PX - EAST_MARGIN_PX) / die.width()

    # add layers from the top down
    layers = []

    def add_layer(fill, frame, hollow=False, width=1, line_style=None):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, frame, hollow, width, line_style))
        return canvas.shapes(index)

    # The stick font draws one-pixel strokes, so each text is drawn twice, a third of a pixel apart, to thicken it.
    # The layer frame is white to hide the origin mark that KLayout puts at every text.
    texts = add_layer(0xffffff, 0xffffff)
    bold = 0.35 / scale

    def text(label, x, y, size, halign=db.HAlign.HAlignLeft, rotate=False):
        for offset in (0.0, bold):
            shift = db.DVector(0.0, offset) if rotate else db.DVector(offset, 0.0)
            shape = db.DText(label, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y) + shift),
                             size, -1)
            shape.halign = halign
            shape.valign = db.VAlign.VAlignCenter
            texts.insert(shape)

    # draw the outlines and pins above the cells
    outline = add_layer(INK, INK, hollow=True, width=2)
    outline.insert(die)
    add_layer(CORE_LINE, CORE_LINE, hollow=True, line_style=2).insert(core)
    pins = add_layer(INK, INK)
    pin_edges = add_layer(PIN_EDGE_FILL, PIN_EDGE_FILL)
    macros = add_layer(MACRO_FILL, INK, width=1)

    # draw standard cells by group
    group_shapes = {}
    for group in plan["groups"]:
        colour = GROUP_COLOURS[group["name"]]
        shapes = add_layer(colour, colour)
        for box in group["boxes"]:
            shapes.insert(db.Box(*box))
        group_shapes[group["name"]] = shapes
        print("%s: %-28s %6d cells" % (SCRIPT, group["name"], len(group["boxes"])), flush=True)

    # outline each macro with its pin edge and name
    for macro in plan["macros"]:
        box = db.Box(*macro["box"]).to_dtype(layout.dbu)
        macros.insert(box)
        low, high = (value * layout.dbu for value in macro["pin_extent"])
        strip = {
            "west": db.DBox(box.left, low, box.left + PIN_EDGE_UM, high),
            "east": db.DBox(box.right - PIN_EDGE_UM, low, box.right, high),
            "south": db.DBox(low, box.bottom, high, box.bottom + PIN_EDGE_UM),
            "north": db.DBox(low, box.top - PIN_EDGE_UM, high, box.top),
        }[macro["pin_edge"]]
        pin_edges.insert(strip)
        # fit the name beside the pin edge, turned upright in a narrow macro
        free = box.dup()
        if macro["pin_edge"] == "west":
            free.left += PIN_EDGE_UM
        elif macro["pin_edge"] == "east":
            free.right -= PIN_EDGE_UM
        name = macro["name"]
        across = min(MACRO_TEXT_UM, (free.width() - 2.0) / (GLYPH_ADVANCE * len(name)))
        along = min(MACRO_TEXT_UM, (free.height() - 3.0) / (GLYPH_ADVANCE * len(name)))
        rotate = across < 0.8 * MACRO_TEXT_UM and along > across
        text(name, free.center().x, free.center().y, along if rotate else across, db.HAlign.HAlignCenter, rotate)

    # mark the port groups outside their edge
    for group in plan["pins"]:
        boxes = [db.Box(*box).to_dtype(layout.dbu) for box in group["boxes"]]
        if group["edge"] == "west":
            low, high = min(box.bottom for box in boxes), max(box.top for box in boxes)
            pins.insert(db.DBox(die.left - PIN_STUB_UM, low, die.left, high))
            text(group["label"], die.left - PIN_STUB_UM - 1.2, (low + high) / 2, TEXT_UM, db.HAlign.HAlignRight)
        elif group["edge"] == "south":
            low, high = min(box.left for box in boxes), max(box.right for box in boxes)
            pins.insert(db.DBox(low, die.bottom - PIN_STUB_UM, high, die.bottom))
            text(group["label"], (low + high) / 2, die.bottom - PIN_STUB_UM - 1.0 - TEXT_UM / 2, TEXT_UM,
                 db.HAlign.HAlignCenter)
        else:
            print("%s: no place for labels on the %s edge" % (SCRIPT, group["edge"]))
            return 1
        print("%s: pins %-32s %3d on the %s edge" % (SCRIPT, group["label"], len(boxes), group["edge"]), flush=True)

    # state the die size under its south-east corner
    size_row = die.bottom - PIN_STUB_UM - 1.0 - TEXT_UM / 2
    text("die %.2f x %.2f um" % (die.width(), die.height()), die.right - 3.0, size_row, TEXT_UM, db.HAlign.HAlignRight)

    # lay out the legend in three columns below the die
    left = die.left - WEST_MARGIN_PX / scale
    right = die.right + EAST_MARGIN_PX / scale
    column = (right - left - 16 / scale) / 3
    entries = [(name, group_shapes[name]) for name in GROUP_COLOURS]
    entries.append(("SRAM macro and pin edge", None))
    for number, (label, shapes) in enumerate(entries):
        x = left + 8 / scale + (number % 3) * column
        y = size_row - ROW_UM * (1 + number // 3)
        swatch = db.DBox(x, y - TEXT_UM / 2, x + TEXT_UM * 1.4, y + TEXT_UM / 2)
        if shapes is None:
            macros.insert(swatch)
            pin_edges.insert(db.DBox(swatch.left, swatch.bottom, swatch.left + PIN_EDGE_UM, swatch.top))
        else:
            shapes.insert(swatch)
        text(label, swatch.right + 1.5, y, TEXT_UM)

    # add a scale bar in the last legend slot
    x = left + 8 / scale + 2 * column
    y = size_row - ROW_UM * 3
    pins.insert(db.DBox(x, y - 0.5, x + SCALE_BAR_UM, y + 0.5))
    pins.insert(db.DBox(x, y - 1.5, x + 0.5, y + 1.5))
    pins.insert(db.DBox(x + SCALE_BAR_UM - 0.5, y - 1.5, x + SCALE_BAR_UM, y + 1.5))
    text("%d um" % SCALE_BAR_UM, x + SCALE_BAR_UM + 2.0, y, TEXT_UM)
    bottom = y - ROW_UM / 2 - 2 / scale
    top = die.top + TOP_MARGIN_PX / scale
    frame = db.DBox(left, bottom, right, top)

    # set up the view, where the layer inserted last is drawn on top
    view = lay.LayoutView()
    settings = (("background-color", "#ffffff"), ("text-color", "#%06x" % INK), ("text-font", "2"),
                ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("grid-visible", "false"),
                ("cell-box-visible", "false"))
    for key, value in settings:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame_colour, hollow, width, line_style in reversed(layers):
        info = layout.get_info(index)
        properties = lay.LayerProperties()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        if line_style is not None:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # render each size from the same drawing
    for output in outputs:
        path, _, width_text = output.rpartition(":")
        width = int(width_text)
        height = int(round(width * frame.height() / frame.width()))
        factor = width / SMALL_WIDTH
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 1.0 / (OVERSAMPLING * factor), frame, False)
        print("%s: wrote %s (%d x %d px)" % (SCRIPT, path, width, height), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
