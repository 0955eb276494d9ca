"""Macro placement"""

import math
import os
import re

import odb
from common import build_path, dbu, fail, load, microns, plain_name

SCRIPT = "place_macros"
tech, design = load(build_path("3_1_outline.odb"))
block = design.getBlock()
db = tech.getDB()

# spacing between macro edges, in um
HALO = float(os.environ.get("MACRO_HALO", "2.0"))
PORT_STRIP = 10.0        # west port registers
COLUMN_CHANNEL = 32.0    # lane array between the buffer columns
LFNST_STRIP = 12.0       # u_lfnst read registers
PAIR_GAP = 2 * HALO      # back-to-back pairs


def find(master, pattern):
    found = {}
    for inst in block.getInsts():
        match = re.search(pattern, plain_name(inst))
        if inst.getMaster().getName() == master and match:
            found[match.group(1)] = inst
    return found


# find the macros by master and wrapper name
transpose = find("fakeram7_64x256", r"(?:^|/)u_((?:fwd|inv)_buf\d)/u_mem$")
reconstruction = find("fakeram7_128x64", r"(?:^|/)u_(rec_[hv]\d)/u_mem$")
levels = find("fakeram_256x64", r"(?:^|/)u_(lvl\d)/u_mem$")
lfnst = find("fakeram7_256x256", r"(?:^|/)u_(lfnst)/u_mem$")
expected = {
    "transpose buffers": (transpose, {"fwd_buf0", "fwd_buf1", "inv_buf0", "inv_buf1"}),
    "reconstruction banks": (reconstruction, {"rec_h0", "rec_h1", "rec_v0", "rec_v1"}),
    "level stores": (levels, {"lvl0", "lvl1"}),
    "LFNST table": (lfnst, {"lfnst"}),
}
for group, (found, names) in expected.items():
    if set(found) != names:
        fail(SCRIPT, "%s found as %s, expected %s" % (group, sorted(found), sorted(names)))
macro_count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
if macro_count != 11:
    fail(SCRIPT, "%d macros in the netlist, expected 11" % macro_count)

# Macros sit on rows and site columns, and their M4 pins on M4 tracks. The grid in y
# is the least common multiple of the row height and the M4 pitch (2.16 um).
site = block.getRows()[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()
m4_pitch = tech.getDB().getTech().findLayer("M4").getPitch()
y_grid = row_height * m4_pitch // math.gcd(row_height, m4_pitch)
core = block.getCoreArea()
if core.yMin() % y_grid:
    fail(SCRIPT, "core origin %.3f um is off the %.3f um macro grid" % (microns(block, core.yMin()), microns(block, y_grid)))


def snap_x(x, up=False):
    steps = (x - core.xMin()) / site_width
    return core.xMin() + (math.ceil(steps) if up else math.floor(steps)) * site_width


def snap_y(y, up=False):
    steps = y / y_grid
    return (math.ceil(steps) if up else math.floor(steps)) * y_grid


def size(inst):
    master = inst.getMaster()
    return master.getWidth(), master.getHeight()


report = []


def place(inst, x, y, orient, reason):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")
    margin = dbu(block, HALO)
    odb.dbBox_create(inst, margin, margin, margin, margin)
    report.append("%-22s %-17s (%8.3f, %8.3f) %-3s %s" % (
        plain_name(inst), inst.getMaster().getName(), microns(block, x), microns(block, y), orient, reason))


halo = dbu(block, HALO)
width64, height64 = size(transpose["fwd_buf0"])
east = snap_x(core.xMax() - width64)
north = snap_y(core.yMax() - height64)
south = core.yMin()

# place the outer column of transpose buffers
place(transpose["fwd_buf0"], east, north, "R0",
      "outer column flush east and north, pins west to the lane array channel, 4 mW next to the north feed")
place(transpose["inv_buf0"], east, south, "R0",
      "outer column flush east and south, pins west to the channel, beside the quantizer at its south end")

# place the inner column, mirrored to face the same channel
inner = snap_x(east - dbu(block, COLUMN_CHANNEL) - width64)
place(transpose["fwd_buf1"], inner, north, "MY",
      "inner column flush north, pins east so both columns face the lane array channel")
place(transpose["inv_buf1"], inner, south, "MY",
      "inner column flush south, pins east to the channel, 4 mW next to the south feed")

# place the LFNST table west of the inner column's middle gap
width_lfnst, height_lfnst = size(lfnst["lfnst"])
gap_middle = (south + height64 + north) // 2
lfnst_x = snap_x(inner - dbu(block, LFNST_STRIP) - width_lfnst)
lfnst_y = snap_y(gap_middle - height_lfnst // 2)
place(lfnst["lfnst"], lfnst_x, lfnst_y, "MY",
      "centred on the inner column's gap, pins east across a strip for its read registers")

# place the reconstruction banks in the north-west as back-to-back pairs
width_bank, height_bank = size(reconstruction["rec_h0"])
west = snap_x(core.xMin() + dbu(block, PORT_STRIP))
pair_east = snap_x(west + width_bank + dbu(block, PAIR_GAP), up=True)
bank_top = snap_y(core.yMax() - height_bank)
bank_second = snap_y(bank_top - dbu(block, PAIR_GAP) - height_bank)
place(reconstruction["rec_h0"], west, bank_top, "R0",
      "north-west, pins west to the prd_ and rec_ port registers")
place(reconstruction["rec_h1"], pair_east, bank_top, "MY",
      "back to back with rec_h0, pins east to the add and clip stage")
place(reconstruction["rec_v0"], west, bank_second, "R0",
      "below rec_h0, pins west to the rec_ port registers")
place(reconstruction["rec_v1"], pair_east, bank_second, "MY",
      "back to back with rec_v0, pins east to the add and clip stage")

# place the level stores in the south-west as a back-to-back pair
place(levels["lvl0"], west, south, "R0",
      "south-west flush south, pins west to the lvl_ port registers")
place(levels["lvl1"], pair_east, south, "MY",
      "back to back with lvl0, pins east to the quantizer")

# check placement inside the core and clear of each other with halos
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(SCRIPT, "%s lies outside the core" % plain_name(inst))
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if (a.xMin() - halo < b.xMax() + halo and b.xMin() - halo < a.xMax() + halo and
                a.yMin() - halo < b.yMax() + halo and b.yMin() - halo < a.yMax() + halo):
            fail(SCRIPT, "%s and %s overlap with their halos" % (plain_name(first), plain_name(second)))

os.makedirs(build_path("reports"), exist_ok=True)
with open(build_path("reports/macros.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
for line in report:
    print("%s: %s" % (SCRIPT, line))
design.writeDb(build_path("3_2_macros.odb"))
