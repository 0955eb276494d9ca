"""Floorplan, pin and scan check of intra_trial"""

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

SCRIPT = "check_floorplan"
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAX_ASPECT = 1.3
HALO_UM = 2.0
COLUMN_CHANNEL_UM = (30.0, 40.0)
LFNST_STRIP_UM = 12.0
WEST_LAYER = "M4"
SUPPLY_LAYER = "M7"
TOP_LAYER = "M7"
REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
MACROS = {
    "fakeram7_64x256": ["fwd_buf0", "fwd_buf1", "inv_buf0", "inv_buf1"],
    "fakeram7_128x64": ["rec_h0", "rec_h1", "rec_v0", "rec_v1"],
    "fakeram_256x64": ["lvl0", "lvl1"],
    "fakeram7_256x256": ["lfnst"],
}
WEST_PREFIXES = ("cmd_", "res_", "prd_", "rec_", "lvl_")
SOUTH_NAMES = re.compile(r"^(clk|aclk|rst_n|aresetn|s_axi_\w+|scan_\w+)(\[\d+\])?$")


class Checks:
    """Collects the verdict of each check by name."""

    def __init__(self, quiet=False):
        self.failures = {}
        self.quiet = quiet

    def fail(self, check, message):
        self.failures.setdefault(check, []).append(message)
        print("%s: FAIL %-15s %s" % (SCRIPT, check, message), flush=True)

    def ok(self, check, message):
        if not self.quiet:
            print("%s: ok   %-15s %s" % (SCRIPT, check, message), flush=True)


def plain_name(obj):
    return obj.getName().replace("\\", "")


def read_block(path):
    if not os.path.isfile(path):
        return None, None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        return db, None
    return db, db.getChip().getBlock()


def read_settings(path, names):
    """Values of 'export NAME ?= VALUE' lines of the flow's settings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    return values


def expand(entry):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
    if not match:
        return [entry]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


def interface_west_order(path):
    """West port bits in the order of the port table of the interface document, bit 0 first."""
    with open(path) as handle:
        text = handle.read()
    order = []
    for row in re.findall(r"^   \* - (.*)$", text, re.M):
        names = re.findall(r"``([^`]+)``", row)
        order.extend(bit for name in names for bit in expand(name))
    if "cmd_valid" not in order or "lvl_credit" not in order:
        return None
    return order[order.index("cmd_valid"):order.index("lvl_credit") + 1]


def load_pin_order(path):
    import importlib.util
    spec = importlib.util.spec_from_file_location("pin_order", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def microns(block, value):
    return value / float(block.getDbUnitsPerMicron())


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def gap(first, second):
    """Edge-to-edge distance of two boxes, 0 where they touch or overlap."""
    dx = max(first.xMin() - second.xMax(), second.xMin() - first.xMax(), 0)
    dy = max(first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)
    return math.hypot(dx, dy)


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(?:^|/)u_(\w+)/u_mem$", plain_name(inst))
        found[match.group(1) if match else plain_name(inst)] = inst
    return found


def check_utilization(checks, floorplan_block, settings):
    target = float(settings["CORE_UTILIZATION"]) * 100.0
    if abs(target - UTILIZATION_PCT) > 1e-6:
        checks.fail("utilization", "flow target CORE_UTILIZATION %.1f %%, the plan starts at %.1f %%" % (
            target, UTILIZATION_PCT))
    cells = macros = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        size = microns(floorplan_block, master.getWidth()) * microns(floorplan_block, master.getHeight())
        if master.isBlock():
            macros += size
        else:
            cells += size
    core = area(floorplan_block, floorplan_block.getCoreArea())
    share = 100.0 * (cells + macros) / core
    message = "floorplan %.1f um2 cells + %.1f um2 macros over %.1f um2 core = %.2f %% (target %.1f %% +- %.1f)" % (
        cells, macros, core, share, target, UTILIZATION_TOLERANCE_PCT)
    if abs(share - target) > UTILIZATION_TOLERANCE_PCT:
        checks.fail("utilization", message)
    else:
        checks.ok("utilization", message)


def check_outline(checks, block, floorplan_block, settings):
    die, core = block.getDieArea(), block.getCoreArea()
    die_width, die_height = microns(block, die.dx()), microns(block, die.dy())
    core_width, core_height = microns(block, core.dx()), microns(block, core.dy())

    # check the aspect, wide rather than tall
    for name, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        ratio = width / height
        message = "%s %.3f x %.3f um, %.3f wide to high (1.0 to %.1f)" % (name, width, height, ratio, MAX_ASPECT)
        if ratio > MAX_ASPECT or ratio < 1.0:
            checks.fail("aspect", message)
        else:
            checks.ok("aspect", message)

    # check the core margin
    margin = float(settings["CORE_MARGIN"])
    margins = [microns(block, value) for value in (
        core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())]
    if die.xMin() != 0 or die.yMin() != 0:
        checks.fail("outline", "die origin at (%.3f, %.3f), expected (0, 0)" % (
            microns(block, die.xMin()), microns(block, die.yMin())))
    if any(abs(value - margin) > 0.0005 for value in margins):
        checks.fail("outline", "core margins %s um, expected %.3f on every side" % (
            " ".join("%.3f" % value for value in margins), margin))

    # check that the floorplan's rows fill the core
    rows = floorplan_block.getRows()
    if not rows:
        checks.fail("outline", "the floorplan has no rows")
    else:
        boxes = [row.getBBox() for row in rows]
        span = (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
        row_area = sum(box.dx() * box.dy() for box in boxes)
        if span != (core.xMin(), core.yMin(), core.xMax(), core.yMax()):
            checks.fail("outline", "rows span (%.3f %.3f %.3f %.3f), not the core" % tuple(microns(block, value) for value in span))
        elif row_area != core.dx() * core.dy():
            checks.fail("outline", "rows cover %.1f of %.1f um2 of the core" % (
                row_area / float(block.getDbUnitsPerMicron()) ** 2, area(block, core)))

    # compare the outline with the floorplan
    for name, placed, planned in (("die", die, floorplan_block.getDieArea()), ("core", core, floorplan_block.getCoreArea())):
        if (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()) != (
                planned.xMin(), planned.yMin(), planned.xMax(), planned.yMax()):
            checks.fail("outline", "%s changed between the floorplan and placement" % name)
    if "outline" not in checks.failures:
        checks.ok("outline", "die (0, 0) to (%.3f, %.3f), core margin %.3f um, %d rows, unchanged since the floorplan" % (
            die_width, die_height, margin, len(rows)))


def check_macros(checks, block):
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite() if block.getRows() else None
    macros = find_macros(block)

    # find the eleven SRAMs by wrapper name
    expected = {name: master for master, names in MACROS.items() for name in names}
    missing = sorted(set(expected) - set(macros))
    extra = sorted(set(macros) - set(expected))
    wrong = sorted(name for name in set(expected) & set(macros) if macros[name].getMaster().getName() != expected[name])
    if missing or extra or wrong:
        checks.fail("macros", "missing %s, unexpected %s, wrong master %s" % (missing or "none", extra or "none", wrong or "none"))
    else:
        checks.ok("macros", "%d SRAMs found by name" % len(macros))

    # check each is fixed, inside the core and on the site grid
    problems = []
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("%s lies outside the core" % name)
        if site is None or (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append("%s at (%.3f, %.3f) is off the site grid" % (name, microns(block, box.xMin()), microns(block, box.yMin())))
    for problem in problems:
        checks.fail("macro_grid", problem)
    if not problems:
        checks.ok("macro_grid", "every SRAM fixed, inside the core and on the %.3f x %.3f um site grid" % (
            microns(block, site.getWidth()), microns(block, site.getHeight())))

    # check halos and keep-outs
    halo = int(round(HALO_UM * units))
    problems = []
    keepouts = []
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        margins = inst.getHalo()
        if margins is None:
            problems.append("%s has no halo" % name)
        elif min(margins.xMin(), margins.yMin(), margins.xMax(), margins.yMax()) < halo:
            problems.append("%s halo %.3f %.3f %.3f %.3f um, below %.1f" % (name, *(microns(block, value) for value in (
                margins.xMin(), margins.yMin(), margins.xMax(), margins.yMax())), HALO_UM))
        keepouts.append((name, odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo), box))
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = microns(block, gap(macros[first].getBBox(), macros[second].getBBox()))
            if distance < HALO_UM:
                problems.append("%s and %s are %.3f um apart" % (first, second, distance))
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, keepout, _ in keepouts:
            if box.xMin() < keepout.xMax() and keepout.xMin() < box.xMax() and box.yMin() < keepout.yMax() and keepout.yMin() < box.yMax():
                intruders += 1
                if intruders <= 5:
                    problems.append("%s (%s) lies in the keep-out of %s" % (plain_name(inst), master.getName(), name))
                break
    if intruders > 5:
        problems.append("%d cells in all lie in macro keep-outs" % intruders)
    for problem in problems:
        checks.fail("halos", problem)
    if not problems:
        checks.ok("halos", "every SRAM has a %.1f um halo, and no macro or cell lies in one" % HALO_UM)
    return macros


def facing(inst):
    """'west' or 'east': the side of the macro that its signal pins are nearer."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2.0
    positions = [(term.getBBox().xMin() + term.getBBox().xMax()) / 2.0 for term in inst.getITerms()
                 if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
    if not positions:
        return None
    return "west" if sum(positions) / len(positions) < centre else "east"


def check_arrangement(checks, block, macros):
    needed = ["fwd_buf0", "inv_buf0", "fwd_buf1", "inv_buf1", "lfnst"]
    if any(name not in macros for name in needed):
        checks.fail("orientation", "the transpose buffers and the LFNST table are not all present")
        return
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    tech = block.getDataBase().getTech()
    m4_pitch = tech.findLayer("M4").getPitch()
    y_grid = site.getHeight() * m4_pitch // math.gcd(site.getHeight(), m4_pitch)
    problems = []

    # check orientations and pin sides
    plan = {"fwd_buf0": ("R0", "west"), "inv_buf0": ("R0", "west"), "fwd_buf1": ("MY", "east"),
            "inv_buf1": ("MY", "east"), "lfnst": ("MY", "east")}
    for name, (orient, side) in plan.items():
        inst = macros[name]
        if inst.getOrient() != orient:
            problems.append("%s is %s, the plan has %s" % (name, inst.getOrient(), orient))
        if facing(inst) != side:
            problems.append("%s pins face %s, the plan has %s" % (name, facing(inst), side))

    # check the columns are flush with the edges
    for name in ("fwd_buf0", "inv_buf0"):
        distance = core.xMax() - macros[name].getBBox().xMax()
        if not 0 <= distance < site.getWidth():
            problems.append("%s is %.3f um from the east edge" % (name, microns(block, distance)))
    for name in ("fwd_buf0", "fwd_buf1"):
        distance = core.yMax() - macros[name].getBBox().yMax()
        if not 0 <= distance < y_grid:
            problems.append("%s is %.3f um from the north edge" % (name, microns(block, distance)))
    for name in ("inv_buf0", "inv_buf1"):
        distance = macros[name].getBBox().yMin() - core.yMin()
        if not 0 <= distance < y_grid:
            problems.append("%s is %.3f um from the south edge" % (name, microns(block, distance)))

    # measure the channel between the columns
    channels = []
    for inner, outer in (("fwd_buf1", "fwd_buf0"), ("inv_buf1", "inv_buf0")):
        channel = microns(block, macros[outer].getBBox().xMin() - macros[inner].getBBox().xMax())
        channels.append(channel)
        if not COLUMN_CHANNEL_UM[0] <= channel <= COLUMN_CHANNEL_UM[1]:
            problems.append("%s is %.3f um west of %s, the plan has %.0f to %.0f" % (
                inner, channel, outer, COLUMN_CHANNEL_UM[0], COLUMN_CHANNEL_UM[1]))
    if macros["fwd_buf1"].getBBox().xMin() != macros["inv_buf1"].getBBox().xMin():
        problems.append("the inner column's buffers are not aligned")

    # check the LFNST table against the inner column's gap
    lfnst = macros["lfnst"].getBBox()
    inner_west = min(macros["fwd_buf1"].getBBox().xMin(), macros["inv_buf1"].getBBox().xMin())
    strip = microns(block, inner_west - lfnst.xMax())
    gap_low, gap_high = macros["inv_buf1"].getBBox().yMax(), macros["fwd_buf1"].getBBox().yMin()
    if strip < LFNST_STRIP_UM:
        problems.append("u_lfnst leaves a %.3f um strip to the inner column, below %.1f" % (strip, LFNST_STRIP_UM))
    if not (lfnst.yMin() < gap_high and gap_low < lfnst.yMax()):
        problems.append("u_lfnst (y %.3f to %.3f) does not face the inner column's gap (y %.3f to %.3f)" % tuple(
            microns(block, value) for value in (lfnst.yMin(), lfnst.yMax(), gap_low, gap_high)))

    for problem in problems:
        checks.fail("orientation", problem)
    if not problems:
        checks.ok("orientation", "outer column R0 flush east, inner MY %.3f um west of it, u_lfnst MY with a %.3f um strip" % (
            min(channels), strip))


def pin_box(block, bterm):
    """The single placed pin box of a port, or an explanation."""
    shapes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        return None, "has no pin shape"
    if len(shapes) > 1:
        return None, "has %d pin shapes" % len(shapes)
    bpin, box = shapes[0]
    if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        return None, "pin is %s" % bpin.getPlacementStatus()
    return box, None


def edge_of(die, box):
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def check_pins(checks, block, pin_order, spec_order):
    die = block.getDieArea()
    ports = {plain_name(bterm): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}

    # compare the pin order file with the interface's port table
    west_layer, west_groups = pin_order.edges()["west"]
    south_layer, south_groups = pin_order.edges()["south"]
    west_order = [name for group in west_groups for name in group]
    south_order = [name for group in south_groups for name in group]
    if west_layer != WEST_LAYER:
        checks.fail("pins_west", "the pin order puts the west edge on %s, the plan has %s" % (west_layer, WEST_LAYER))
    if west_order != spec_order:
        first = next((index for index, (a, b) in enumerate(zip(west_order, spec_order)) if a != b), min(len(west_order), len(spec_order)))
        checks.fail("pins_west", "the pin order file departs from the interface's port table at position %d (%s against %s)" % (
            first, west_order[first] if first < len(west_order) else "end", spec_order[first] if first < len(spec_order) else "end"))
    listed = set(west_order) | set(south_order)
    for name in sorted(set(ports) - listed):
        checks.fail("pins_south", "port %s is in no edge's order" % name)
    for name in sorted(listed - set(ports)):
        checks.fail("pins_south", "ordered port %s is not a port of the design" % name)

    # check edge, layer and order of each pin
    for edge, check, layer, order, want_prefix in (
            ("west", "pins_west", west_layer, west_order, lambda name: name.startswith(WEST_PREFIXES)),
            ("south", "pins_south", south_layer, south_order, lambda name: SOUTH_NAMES.match(name) is not None)):
        placed = []
        problems = 0
        for name in order:
            if not want_prefix(name):
                checks.fail(check, "%s is ordered on the %s edge, the plan puts it elsewhere" % (name, edge))
                problems += 1
            if name not in ports:
                continue
            box, error = pin_box(block, ports[name])
            if error:
                checks.fail(check, "%s %s" % (name, error))
                problems += 1
                continue
            side = edge_of(die, box)
            layer_name = box.getTechLayer().getName()
            if side != edge or layer_name != layer:
                checks.fail(check, "%s is on %s at the %s edge, expected %s at the %s edge" % (name, layer_name, side, layer, edge))
                problems += 1
                continue
            placed.append((name, box))
        if edge == "west":
            placed.sort(key=lambda item: -(item[1].yMin() + item[1].yMax()))
        else:
            placed.sort(key=lambda item: item[1].xMin() + item[1].xMax())
        sequence = [name for name, _ in placed]
        expected = [name for name in order if name in dict(placed)]
        if sequence != expected:
            index = next(index for index, (a, b) in enumerate(zip(sequence, expected)) if a != b)
            checks.fail(check, "%s edge order breaks at pin %d: %s where the order has %s" % (edge, index, sequence[index], expected[index]))
            problems += 1
        if not problems and check not in checks.failures:
            checks.ok(check, "%d pins on %s along the %s edge in the frozen order" % (len(placed), layer, edge))

    # check supply pins are M7 strap ends on the north and south edges
    supply_pins = 0
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                supply_pins += 1
                side = edge_of(die, box)
                if box.getTechLayer().getName() != SUPPLY_LAYER or side not in ("north", "south"):
                    problems.append("%s pin on %s at the %s edge" % (bterm.getName(), box.getTechLayer().getName(), side))
    if supply_pins == 0:
        problems.append("no supply pins")
    for problem in problems[:10]:
        checks.fail("pins_supply", problem)
    if not problems:
        checks.ok("pins_supply", "%d supply pins, all %s strap ends on the north and south edges" % (supply_pins, SUPPLY_LAYER))


def check_layers(checks, block, flow_dir):
    tech = block.getDataBase().getTech()
    problems = []

    # check the reduced stack
    present = [name for name in REMOVED_LAYERS if tech.findLayer(name) is not None]
    if present:
        problems.append("the technology still has %s" % " ".join(present))
    top = tech.findLayer(TOP_LAYER)
    top_level = top.getRoutingLevel()
    above = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level}

    # read the flow's routing layers
    settings = []
    for root, _, files in os.walk(flow_dir):
        for name in sorted(files):
            if name.endswith((".tcl", ".py", ".flow", ".mk")) or name == "Makefile":
                with open(os.path.join(root, name), errors="replace") as handle:
                    for number, line in enumerate(handle, 1):
                        where = "%s:%d" % (os.path.join(root, name), number)
                        for layers in re.findall(r"set_routing_layers\s+(.*)", line):
                            settings.append(layers.strip())
                            ranges = re.findall(r"-(?:signal|clock)\s+(\w+)-(\w+)", layers)
                            if not ranges:
                                problems.append("%s: routing layers not understood: %s" % (where, layers.strip()))
                            for low, high in ranges:
                                if high != TOP_LAYER:
                                    problems.append("%s routes up to %s" % (where, high))
                        for high in re.findall(r"\bMAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", line):
                            settings.append("MAX_ROUTING_LAYER " + high)
                            if high != TOP_LAYER:
                                problems.append("%s routes up to %s" % (where, high))
    if not settings:
        problems.append("the flow sets no routing layers")
    level = block.getMaxRoutingLayer()
    if level > top_level:
        problems.append("the database's top routing layer is level %d, above %s" % (level, TOP_LAYER))

    # look for shapes above M7
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                for layer in layers:
                    if layer is not None and layer.getName() in above:
                        problems.append("net %s has a supply wire on %s" % (net.getName(), layer.getName()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in above | set(REMOVED_LAYERS):
                    problems.append("port %s has a pin on %s" % (plain_name(bterm), box.getTechLayer().getName()))
    for problem in problems[:10]:
        checks.fail("layers", problem)
    if not problems:
        checks.ok("layers", "no M8, M9, V7 or V8 in the technology or the flow, routing %s, top database level %s%s" % (
            " / ".join(sorted(set(settings))), level if level > 0 else "unset",
            ", unused layers above M7: %s" % " ".join(sorted(above)) if above else ""))


PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")


def driver(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_root(flop):
    """The port that clocks a flop, traced back through buffers, inverters and clock gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return plain_name(source)
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def source_instance(net):
    """The id of the instance that drives a net through buffers and inverters, or None for a port."""
    for _ in range(100):
        source = driver(net) if net is not None else None
        if source is None or isinstance(source, odb.dbBTerm):
            return None
        inst = source.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return inst.getId()
        net = inst.findITerm("A").getNet()
    return None


def reach(net):
    """SI pins and scan_out ports that a net reaches through buffers and inverters."""
    found, ports, queue, seen = [], [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if term.getIoType() != "INPUT":
                continue
            inst = term.getInst()
            name = inst.getMaster().getName()
            if name.startswith("SDF") and term.getMTerm().getName() == "SI":
                found.append(inst)
            elif PASS_THROUGH.match(name) and term.getMTerm().getName() == "A":
                queue.append(inst.findITerm("Y").getNet())
        ports.extend(plain_name(term) for term in net.getBTerms() if term.getIoType() == "OUTPUT")
    return found, ports


def trace_chains(checks, block, scan_flops):
    """Follow each chain from scan_in[i] to scan_out[i]; return the flops of each."""
    chains = {}
    for index in range(8):
        port = block.findBTerm("scan_in[%d]" % index)
        if port is None or port.getNet() is None:
            checks.fail("scan", "scan_in[%d] is missing or unconnected" % index)
            continue
        members, net = [], port.getNet()
        while True:
            found, ports = reach(net)
            if len(found) == 1 and found[0].getId() not in {flop.getId() for flop in members}:
                members.append(found[0])
                net = found[0].findITerm("QN").getNet()
                continue
            ends = [name for name in ports if name.startswith("scan_out")]
            if not found and ends == ["scan_out[%d]" % index]:
                break
            checks.fail("scan", "chain %d breaks after %d flops: %d SI pins and ports %s follow" % (
                index, len(members), len(found), " ".join(ends) or "none"))
            break
        chains[index] = members
    on_chains = [flop.getId() for members in chains.values() for flop in members]
    if len(on_chains) != len(set(on_chains)):
        checks.fail("scan", "some flops are on two chains")
    if len(set(on_chains)) != len(scan_flops):
        checks.fail("scan", "%d of %d scan flops are on a chain" % (len(set(on_chains)), len(scan_flops)))
    return chains


def check_scan(checks, block):
    scan_flops = []
    gates = 0
    plain = {}
    enables_open = 0
    tied = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if name.startswith("SDF"):
            scan_flops.append(inst)
            enable = inst.findITerm("SE").getNet()
            shift_in = inst.findITerm("SI").getNet()
            if enable is None:
                enables_open += 1
            if shift_in is None or source_instance(shift_in) == inst.getId():
                tied += 1
        elif name.startswith("ICG"):
            gates += 1
        elif name.startswith(("DFF", "DHL", "DLL")) or master.isSequential():
            plain[name] = plain.get(name, 0) + 1

    # check that no plain flop or latch is left
    if not scan_flops:
        checks.fail("scan", "no scan flops")
    for name, count in sorted(plain.items()):
        checks.fail("scan", "%d %s left without scan" % (count, name))
    if enables_open:
        checks.fail("scan", "%d scan flops have SE unconnected" % enables_open)

    # trace the chains once they are stitched
    if tied == len(scan_flops):
        state = "SI open or on its own QN until the chains are stitched"
    elif tied:
        checks.fail("scan", "%d of %d scan flops are not stitched" % (tied, len(scan_flops)))
        state = "partly stitched"
    else:
        chains = trace_chains(checks, block, scan_flops)
        domains = {index: {clock_root(flop) for flop in members} for index, members in chains.items()}
        register_chains = [index for index, roots in domains.items() if "aclk" in roots]
        if len(register_chains) != 1 or domains[register_chains[0]] != {"aclk"}:
            checks.fail("scan", "aclk flops are not on a chain of their own: %s" % " ".join(
                "%d:%s" % (index, "/".join(sorted(str(root) for root in roots))) for index, roots in sorted(domains.items())))
        state = "8 chains of %s flops" % " ".join(str(len(members)) for _, members in sorted(chains.items()))
    if "scan" not in checks.failures:
        checks.ok("scan", "%d scan flops and %d clock gates, no other sequential cell, %s" % (len(scan_flops), gates, state))


def run_checks(block, floorplan_block, inputs, quiet=False):
    checks = Checks(quiet)
    check_utilization(checks, floorplan_block, inputs["settings"])
    check_outline(checks, block, floorplan_block, inputs["settings"])
    macros = check_macros(checks, block)
    check_arrangement(checks, block, macros)
    check_pins(checks, block, inputs["pin_order"], inputs["spec_order"])
    check_layers(checks, block, inputs["flow_dir"])
    check_scan(checks, block)
    return checks


def flip_macro(block):
    inst = find_macros(block)["fwd_buf0"]
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    inst.setLocation(x, y)
    moved = inst.getBBox()
    inst.setLocation(2 * x - moved.xMin(), 2 * y - moved.yMin())
    inst.setPlacementStatus("FIRM")
    return "u_fwd_buf0 turned to MY in place", "orientation"


def swap_pins(block):
    first, second = block.findBTerm("cmd_data[0]"), block.findBTerm("cmd_data[1]")
    boxes = []
    for bterm in (first, second):
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        boxes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbBPin_destroy(bpin)
    for bterm, (layer, x1, y1, x2, y2) in zip((first, second), reversed(boxes)):
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
    return "cmd_data[0] and cmd_data[1] swapped", "pins_west"


def plain_flop(block):
    db = block.getDataBase()
    for inst in block.getInsts():
        match = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
        master = db.findMaster("DFFHQNx%s_ASAP7_75t_%s" % match.groups()) if match else None
        if master is None:
            continue
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.setLocation(*location)
        flop.setPlacementStatus(status)
        return "%s put back to %s" % (name.replace("\\", ""), master.getName()), "scan"
    raise RuntimeError("no scan flop has a plain twin")


def cell_in_halo(block):
    macro = find_macros(block)["lfnst"].getBBox()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("INV") and inst.isPlaced():
            inst.setPlacementStatus("PLACED")
            inst.setLocation(macro.xMax() + 2 * block.getRows()[0].getSite().getWidth(), macro.yMin())
            return "%s moved into the east halo of u_lfnst" % plain_name(inst), "halos"
    raise RuntimeError("no placed inverter to move")


def broken_chain(block):
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        shift_in = inst.findITerm("SI")
        source = source_instance(shift_in.getNet()) if shift_in.getNet() is not None else None
        if source is None or source == inst.getId():
            continue
        shift_in.disconnect()
        shift_in.connect(inst.findITerm("QN").getNet())
        return "%s SI moved onto its own QN, breaking its chain" % plain_name(inst), "scan"
    raise RuntimeError("no stitched scan flop to break")


FAULTS = {"flipped_macro": flip_macro, "swapped_pins": swap_pins, "plain_flop": plain_flop, "cell_in_halo": cell_in_halo,
          "broken_chain": broken_chain}


def self_test(args, inputs):
    os.makedirs(args.fault_dir, exist_ok=True)

    # check the clean database first, so that each fault alone turns its check
    _, block = read_block(args.database)
    _, floorplan_block = read_block(args.floorplan)
    baseline = run_checks(block, floorplan_block, inputs, quiet=True)
    print("%s: self-test baseline on %s fails %s" % (SCRIPT, args.database, " ".join(sorted(baseline.failures)) or "nothing"))

    caught = 0
    for name, plant in FAULTS.items():
        db, block = read_block(args.database)
        _, floorplan_block = read_block(args.floorplan)
        description, expected = plant(block)
        path = os.path.join(args.fault_dir, name + ".odb")
        odb.write_db(db, path)
        print("%s: self-test %s: %s, written to %s" % (SCRIPT, name, description, path), flush=True)
        checks = run_checks(block, floorplan_block, inputs, quiet=True)
        if expected in baseline.failures:
            print("%s: self-test %s proves nothing, %s fails without it" % (SCRIPT, name, expected))
        elif expected in checks.failures:
            caught += 1
            print("%s: self-test %s caught by %s" % (SCRIPT, name, expected))
        else:
            print("%s: self-test %s was not caught by %s" % (SCRIPT, name, expected))
    print("%s: self-test caught %d of %d planted faults" % (SCRIPT, caught, len(FAULTS)))
    return caught == len(FAULTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default="build/flow/5_place.odb", help="the placed database")
    parser.add_argument("--floorplan", help="the floorplan database, by default 3_floorplan.odb beside it")
    parser.add_argument("--settings", default="flow/Makefile.flow", help="the flow's settings")
    parser.add_argument("--pin-order", default="flow/pins/pin_order.py", help="the frozen pin order")
    parser.add_argument("--interface", default="doc/interface.rst", help="the interface document with the port table")
    parser.add_argument("--flow-dir", default="flow", help="the flow's scripts, searched for routing layers")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the database and expect each caught")
    parser.add_argument("--fault-dir", default="build/check_floorplan", help="where the self-test writes its databases")
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.database), "3_floorplan.odb")

    # read every input
    if odb is None:
        print("%s: the odb module is missing: run this under openroad -python" % SCRIPT)
        print("%s: FAIL" % SCRIPT)
        return 1
    for path in (args.database, args.floorplan, args.settings, args.pin_order, args.interface):
        if not os.path.isfile(path):
            print("%s: input %s not found" % (SCRIPT, path))
            print("%s: FAIL" % SCRIPT)
            return 1
    settings = read_settings(args.settings, ("CORE_UTILIZATION", "CORE_MARGIN"))
    missing = [name for name in ("CORE_UTILIZATION", "CORE_MARGIN") if name not in settings]
    spec_order = interface_west_order(args.interface)
    problems = []
    if missing:
        problems.append("%s sets no %s" % (args.settings, " ".join(missing)))
    if spec_order is None:
        problems.append("%s has no port table from cmd_valid to lvl_credit" % args.interface)
    try:
        pin_order = load_pin_order(args.pin_order)
        pin_order.edges()
    except Exception as error:
        problems.append("%s cannot be read: %s" % (args.pin_order, error))
    if problems:
        for problem in problems:
            print("%s: %s" % (SCRIPT, problem))
        print("%s: FAIL" % SCRIPT)
        return 1
    inputs = {"settings": settings, "pin_order": pin_order, "spec_order": spec_order, "flow_dir": args.flow_dir}

    if args.self_test:
        passed = self_test(args, inputs)
        print("%s: %s" % (SCRIPT, "PASS" if passed else "FAIL"))
        return 0 if passed else 1

    _, block = read_block(args.database)
    _, floorplan_block = read_block(args.floorplan)
    if block is None or floorplan_block is None:
        print("%s: %s or %s holds no design" % (SCRIPT, args.database, args.floorplan))
        print("%s: FAIL" % SCRIPT)
        return 1
    print("%s: %s with the floorplan of %s" % (SCRIPT, args.database, args.floorplan), flush=True)
    checks = run_checks(block, floorplan_block, inputs)
    if checks.failures:
        print("%s: failed %s" % (SCRIPT, " ".join(sorted(checks.failures))))
        print("%s: FAIL" % SCRIPT)
        return 1
    print("%s: PASS" % SCRIPT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
