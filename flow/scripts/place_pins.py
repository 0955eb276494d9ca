"""Pin placement"""

import os
import sys

import odb
from common import build_path, dbu, fail, load, microns, plain_name

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pins"))
import pin_order  # noqa: E402

SCRIPT = "place_pins"
tech, design = load(build_path("3_2_macros.odb"))
block = design.getBlock()
tech_db = tech.getDB().getTech()
die = block.getDieArea()
core = block.getCoreArea()
GROUP_GAP_TRACKS = 8
PIN_LENGTH = 0.24

# check the order covers every port exactly once
order = pin_order.edges()
listed = [name for _, groups in order.values() for group in groups for name in group]
ports = {plain_name(bterm) for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
duplicates = sorted({name for name in listed if listed.count(name) > 1})
if duplicates:
    fail(SCRIPT, "listed twice: %s" % " ".join(duplicates))
if set(listed) - ports:
    fail(SCRIPT, "not ports of the design: %s" % " ".join(sorted(set(listed) - ports)))
if ports - set(listed):
    fail(SCRIPT, "ports missing from the order: %s" % " ".join(sorted(ports - set(listed))))


def tracks(layer_name, vertical):
    """Track positions of a layer across the die edge the pins sit on."""
    grid = block.findTrackGrid(tech_db.findLayer(layer_name))
    return list(grid.getGridX() if vertical else grid.getGridY())


def make_pin(name, layer_name, box):
    bterm = block.findBTerm(name)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech_db.findLayer(layer_name), *box)
    bpin.setPlacementStatus("FIRM")


def spread(positions, groups):
    """Pick evenly pitched slots with a gap between groups; return slot per name."""
    slots = sum(len(group) for group in groups) + GROUP_GAP_TRACKS * (len(groups) - 1)
    pitch = len(positions) // slots
    if pitch < 1:
        fail(SCRIPT, "%d slots do not fit on %d tracks" % (slots, len(positions)))
    used = slots * pitch
    start = (len(positions) - used) // 2
    chosen, index = {}, start
    for number, group in enumerate(groups):
        if number:
            index += GROUP_GAP_TRACKS * pitch
        for name in group:
            chosen[name] = positions[index]
            index += pitch
    return chosen, pitch


length = dbu(block, PIN_LENGTH)
report = []

# place the wide interfaces on the west edge, north to south, beside the core rows
layer, groups = order["west"]
width = tech_db.findLayer(layer).getWidth()
rows = [y for y in tracks(layer, vertical=False) if core.yMin() + width <= y <= core.yMax() - width]
rows.reverse()
chosen, pitch = spread(rows, groups)
for name, y in chosen.items():
    make_pin(name, layer, (die.xMin(), y - width // 2, die.xMin() + length, y + width // 2))
report.append("west  %s %3d pins at a %.3f um pitch, y %.3f to %.3f" % (
    layer, len(chosen), microns(block, pitch * (rows[0] - rows[1])), microns(block, max(chosen.values())),
    microns(block, min(chosen.values()))))

# place clocks, resets, AXI4-Lite and scan on the south edge, between the macros there
layer, groups = order["south"]
width = tech_db.findLayer(layer).getWidth()
halo = dbu(block, float(os.environ.get("MACRO_HALO", "2.0")))
west_end, east_end = core.xMin(), core.xMax()
middle = (core.xMin() + core.xMax()) // 2
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock() and box.yMin() <= core.yMin():
        if box.xMax() <= middle:
            west_end = max(west_end, box.xMax() + halo)
        else:
            east_end = min(east_end, box.xMin() - halo)
columns = [x for x in tracks(layer, vertical=True) if west_end <= x <= east_end]
chosen, pitch = spread(columns, groups)
for name, x in chosen.items():
    make_pin(name, layer, (x - width // 2, die.yMin(), x + width // 2, die.yMin() + length))
report.append("south %s %3d pins at a %.3f um pitch, x %.3f to %.3f" % (
    layer, len(chosen), microns(block, pitch * (columns[1] - columns[0])), microns(block, min(chosen.values())),
    microns(block, max(chosen.values()))))

with open(build_path("reports/pins.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
for line in report:
    print("%s: %s" % (SCRIPT, line))
design.writeDb(build_path("3_floorplan.odb"))
