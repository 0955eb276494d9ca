"""Abstract LEF against the final database"""

import argparse
import os
import re
import sys

SCRIPT = "check_lef"
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow", "pins"))
import pin_order  # noqa: E402

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
REDUCED_STACK_VIA = "VIA7Pad"


class Unreadable(Exception):
    pass


def say(message):
    print("%s: %s" % (SCRIPT, message), flush=True)


# LEF reading

class Lef:
    def __init__(self):
        self.units = None
        self.macros = []
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.vias = {}
        self.layers = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


def lef_tokens(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        if line.count('"') % 2:
            raise Unreadable("line %d: unbalanced quotes: %s" % (number, line.strip()))
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((number, token))
    return tokens


class LefReader:
    def __init__(self, text):
        self.tokens = lef_tokens(text)
        self.index = 0
        self.lef = Lef()

    def next(self):
        if self.index >= len(self.tokens):
            raise Unreadable("the file ends inside a statement")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            _, token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        number, token = self.next()
        if token != name:
            raise Unreadable("line %d: END %s expected, found END %s" % (number, name, token))

    def read(self):
        while self.index < len(self.tokens):
            number, token = self.next()
            if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                self.statement(token)
            elif token == "UNITS":
                self.read_units()
            elif token == "VIA":
                self.read_via()
            elif token == "MACRO":
                self.read_macro()
            elif token == "END":
                _, what = self.next()
                if what != "LIBRARY":
                    raise Unreadable("line %d: END %s at the top level" % (number, what))
                if self.index != len(self.tokens):
                    raise Unreadable("text after END LIBRARY")
                return self.lef
            else:
                raise Unreadable("line %d: statement %s is not read" % (number, token))
        raise Unreadable("no END LIBRARY")

    def read_units(self):
        while True:
            number, token = self.next()
            if token == "END":
                self.expect_end("UNITS")
                return
            words = self.statement(token)
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.lef.units = int(words[2])

    def read_via(self):
        _, name = self.next()
        layers = []
        while True:
            number, token = self.next()
            if token == "END":
                self.expect_end(name)
                self.lef.vias[name] = layers
                return
            words = self.statement(token)
            if token == "LAYER":
                layers.append(words[1])
                self.lef.layers.append((words[1], "via %s" % name))

    def read_macro(self):
        _, name = self.next()
        self.lef.macros.append(name)
        while True:
            number, token = self.next()
            if token == "END":
                self.expect_end(name)
                return
            if token == "PIN":
                self.read_pin()
            elif token == "OBS":
                self.lef.obstructions.extend(self.read_geometry("OBS"))
            elif token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "DENSITY", "PROPERTY"):
                self.statement(token)
            elif token == "ORIGIN":
                words = self.statement(token)
                self.lef.origin = (float(words[1]), float(words[2]))
            elif token == "SIZE":
                words = self.statement(token)
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable("line %d: SIZE is not read: %s" % (number, " ".join(words)))
                self.lef.size = (float(words[1]), float(words[3]))
            else:
                raise Unreadable("line %d: macro statement %s is not read" % (number, token))

    def read_pin(self):
        _, name = self.next()
        pin = Pin(name)
        if name in self.lef.pins:
            raise Unreadable("pin %s is defined twice" % name)
        self.lef.pins[name] = pin
        while True:
            number, token = self.next()
            if token == "END":
                self.expect_end(name)
                return
            if token == "PORT":
                pin.ports.append(self.read_geometry("pin %s" % name))
                continue
            words = self.statement(token)
            if token == "DIRECTION":
                pin.direction = words[1]
            elif token == "USE":
                pin.use = words[1]
            elif token not in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                               "MUSTJOIN", "PROPERTY") and not token.startswith("ANTENNA"):
                raise Unreadable("line %d: pin statement %s is not read" % (number, token))

    def read_geometry(self, where):
        shapes = []
        layer = None
        while True:
            number, token = self.next()
            if token == "END":
                return shapes
            words = self.statement(token)
            if token == "LAYER":
                layer = words[1]
                self.lef.layers.append((layer, where))
            elif token in ("RECT", "POLYGON", "PATH"):
                values = [float(word) for word in words[1:] if word not in ("MASK", "ITERATE")]
                if token == "RECT" and len(values) == 5:
                    values = values[1:]
                if layer is None or len(values) < 4:
                    raise Unreadable("line %d: %s without a layer or with too few points" % (number, token))
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), token))
            elif token == "VIA":
                shapes.append(("VIA " + words[-1], None, token))
            elif token not in ("WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH"):
                raise Unreadable("line %d: geometry statement %s is not read" % (number, token))


def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable("%s not found" % path)
    with open(path) as handle:
        text = handle.read()
    lef = LefReader(text).read()
    lef.text = text
    if lef.macros != ["intra_trial"]:
        raise Unreadable("%s defines macros %s, expected intra_trial alone" % (path, " ".join(lef.macros) or "none"))
    if lef.size is None:
        raise Unreadable("%s gives no SIZE" % path)
    return lef


# Database reading

class Database:
    pass


def read_database(path):
    try:
        import odb
    except ImportError:
        raise Unreadable("the odb module is missing: run this under openroad -python")
    if not os.path.isfile(path):
        raise Unreadable("database %s not found" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable("%s holds no design" % path)
    block = chip.getBlock()
    result = Database()
    result.units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    result.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    result.terminals = {}
    result.supply_pins = {}
    for bterm in block.getBTerms():
        name = bterm.getName().replace("\\", "")
        boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            result.supply_pins[name] = (bterm.getSigType(), boxes)
        else:
            result.terminals[name] = (bterm.getIoType(), boxes)

    # full-height supply straps on M7
    result.straps = {}
    for name in SUPPLY:
        net = block.findNet(name)
        straps = []
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == SUPPLY_LAYER and box.yMin() <= die.yMin() \
                        and box.yMax() >= die.yMax():
                    straps.append((box.xMin(), box.xMax()))
        result.straps[name] = sorted(straps)
    return result


# Checks of the LEF

def to_dbu(units, rect):
    return tuple(int(round(value * units)) for value in rect)


def edge_of(die, rect):
    x_low, y_low, x_high, y_high = rect
    touching = [edge for edge, hit in (("west", x_low == die[0]), ("south", y_low == die[1]),
                                       ("east", x_high == die[2]), ("north", y_high == die[3])) if hit]
    return touching[0] if len(touching) == 1 else "none" if not touching else "corner"


def check_lef(lef, database, verbose=True):
    """Return a list of (reason, message) for every way the LEF departs from the database."""
    faults = []
    units = database.units
    die = database.die

    # die size and origin
    size = to_dbu(units, lef.size)
    if size != (die[2] - die[0], die[3] - die[1]) or lef.origin != (0.0, 0.0) or die[:2] != (0, 0):
        faults.append(("die", "LEF size %.3f x %.3f um at %s, database die %.3f x %.3f um" % (
            lef.size[0], lef.size[1], lef.origin, (die[2] - die[0]) / units, (die[3] - die[1]) / units)))
    if lef.units is not None and lef.units % units and units % lef.units:
        faults.append(("die", "LEF database units %d do not divide %d" % (lef.units, units)))

    # signal pin names and count
    signal = {name: pin for name, pin in lef.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(database.terminals) - set(signal))
    extra = sorted(set(signal) - set(database.terminals))
    if missing:
        faults.append(("pins", "%d database terminals have no LEF pin: %s" % (len(missing), " ".join(missing[:8]))))
    if extra:
        faults.append(("pins", "%d LEF pins are not database terminals: %s" % (len(extra), " ".join(extra[:8]))))

    # each signal pin against its terminal and the frozen edge and layer
    expected = {}
    for edge, (layer, groups) in pin_order.edges().items():
        for group in groups:
            for name in group:
                expected[name] = (edge, layer)
    lef_at, db_at = {}, {}
    for name in sorted(set(signal) & set(database.terminals)):
        pin = signal[name]
        io_type, db_boxes = database.terminals[name]
        if pin.direction != io_type:
            faults.append(("pins", "%s is %s in the LEF and %s in the database" % (name, pin.direction, io_type)))
        shapes = [shape for port in pin.ports for shape in port]
        if len(shapes) != 1 or shapes[0][1] is None or len(db_boxes) != 1:
            faults.append(("pins", "%s has %d LEF shapes and %d database boxes, expected one each" % (
                name, len(shapes), len(db_boxes))))
            continue
        layer, rect = shapes[0][0], to_dbu(units, shapes[0][1])
        db_layer, db_rect = db_boxes[0]
        edge = edge_of(die, rect)
        lef_at[name], db_at[name] = (edge, rect), (edge_of(die, db_rect), db_rect)
        if name not in expected:
            faults.append(("pins", "%s is not in the frozen pin order" % name))
            continue
        want_edge, want_layer = expected[name]
        if edge != want_edge:
            faults.append(("edge", "%s is on the %s edge, the frozen order puts it on the %s edge" % (name, edge, want_edge)))
        if layer != want_layer:
            faults.append(("layer", "%s is on %s, the frozen order puts it on %s" % (name, layer, want_layer)))
        if layer != db_layer or rect != db_rect:
            faults.append(("position", "%s is %s %s in the LEF and %s %s in the database" % (
                name, layer, rect, db_layer, db_rect)))

    # order along each edge, north to south on the west and west to east on the south
    for edge, (_, groups) in pin_order.edges().items():
        frozen = [name for group in groups for name in group]

        def along(place, name):
            rect = place[name][1]
            centre = ((rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0)
            return -centre[1] if edge in ("west", "east") else centre[0]

        for label, place in (("LEF", lef_at), ("database", db_at)):
            placed = [name for name in frozen if name in place and place[name][0] == edge]
            ranked = sorted(placed, key=lambda name: along(place, name))
            if ranked != placed:
                first = next(index for index, (a, b) in enumerate(zip(ranked, placed)) if a != b)
                faults.append(("order", "%s order on the %s edge departs from the frozen order at position %d: "
                               "%s found where %s belongs" % (label, edge, first, ranked[first], placed[first])))
            if label == "LEF" and verbose:
                say("%s edge: %d of %d frozen pins in the LEF, in %s" % (
                    edge, len(placed), len(frozen), "order" if ranked == placed else "the wrong order"))
        lef_edge = sorted((name for name in lef_at if lef_at[name][0] == edge), key=lambda name: along(lef_at, name))
        db_edge = sorted((name for name in db_at if db_at[name][0] == edge), key=lambda name: along(db_at, name))
        if lef_edge != db_edge:
            faults.append(("order", "the LEF and the database differ in the pins along the %s edge" % edge))

    # supply pins at the strap ends
    for name, use in SUPPLY.items():
        pin = lef.pins.get(name)
        if pin is None:
            faults.append(("supply", "no supply pin %s" % name))
            continue
        if pin.use != use:
            faults.append(("supply", "%s has USE %s, expected %s" % (name, pin.use, use)))
        shapes = [shape for port in pin.ports for shape in port]
        layers = sorted({shape[0] for shape in shapes})
        if layers != [SUPPLY_LAYER]:
            faults.append(("supply", "%s has shapes on %s, expected %s alone" % (name, " ".join(layers), SUPPLY_LAYER)))
        rects = sorted(to_dbu(units, shape[1]) for shape in shapes if shape[1] is not None)
        db_rects = sorted(box for layer, box in database.supply_pins.get(name, (None, []))[1])
        if rects != db_rects:
            faults.append(("supply", "%s has %d LEF shapes and %d database pins, and they differ" % (
                name, len(rects), len(db_rects))))
        straps = database.straps[name]
        ends = {"north": [], "south": []}
        for rect in rects:
            edge = edge_of(die, rect)
            if edge not in ends or (rect[0], rect[2]) not in straps:
                faults.append(("supply", "%s shape %s is not at the north or south end of an %s strap" % (
                    name, rect, SUPPLY_LAYER)))
                continue
            ends[edge].append((rect[0], rect[2]))
        for edge, found in ends.items():
            if sorted(found) != straps:
                faults.append(("supply", "%s: %d of %d straps have a pin at the %s end" % (
                    name, len(set(found) & set(straps)), len(straps), edge)))
        if verbose:
            say("%s: %d LEF ports on %s, %d full-height straps in the database, %d north and %d south ends" % (
                name, len(rects), " ".join(layers), len(straps), len(ends["north"]), len(ends["south"])))
        if not straps:
            faults.append(("supply", "the database has no full-height %s strap of %s" % (SUPPLY_LAYER, name)))

    # obstructions
    blocked = {layer for layer, rect, _ in lef.obstructions if rect is not None}
    for layer in OBSTRUCTED:
        if layer not in blocked:
            faults.append(("obstruction", "no obstruction on %s" % layer))

    # removed layers and the router's via
    for layer, where in lef.layers:
        if layer in REMOVED:
            faults.append(("removed", "%s has geometry on %s" % (where, layer)))
    for name, layers in lef.vias.items():
        if set(layers) & set(REMOVED):
            faults.append(("removed", "via %s reaches %s" % (name, " ".join(sorted(set(layers) & set(REMOVED))))))
    if REDUCED_STACK_VIA in lef.text:
        faults.append(("via7pad", "%s appears in the LEF" % REDUCED_STACK_VIA))
    return faults


# Checks of the netlist and the GDS

def check_netlist(path):
    if not os.path.isfile(path):
        raise Unreadable("netlist %s not found" % path)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+intra_trial\b", text, re.M):
        raise Unreadable("%s has no module intra_trial" % path)
    count = text.count(REDUCED_STACK_VIA)
    say("%s: %d characters, %d mentions of %s" % (path, len(text), count, REDUCED_STACK_VIA))
    return [("via7pad", "%s appears %d times in %s" % (REDUCED_STACK_VIA, count, path))] if count else []


def layer_numbers(lyt, deck):
    """GDS layer numbers of the removed layers, from the kit's layer map and its DRC deck."""
    numbers = {}
    for path in (lyt, deck):
        if not os.path.isfile(path):
            raise Unreadable("%s not found" % path)
    with open(lyt) as handle:
        for name, number in re.findall(r"'(\w+) : (\d+)/0'", handle.read()):
            if name in REMOVED:
                numbers[name] = int(number)
    with open(deck) as handle:
        for name, number in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*0\)", handle.read(), re.M):
            if name.lower() == "pad" and "Pad" not in numbers:
                numbers["Pad"] = int(number)
    absent = [name for name in REMOVED if name not in numbers]
    if absent:
        raise Unreadable("no GDS layer number for %s in %s or %s" % (" ".join(absent), lyt, deck))
    return numbers


def check_gds(path, numbers):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("the klayout module is missing")
    if not os.path.isfile(path):
        raise Unreadable("GDS %s not found" % path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unreadable("%s has %d top cells" % (path, len(tops)))
    faults = []
    by_number = {number: name for name, number in numbers.items()}
    indexes = list(layout.layer_indexes())
    for index in indexes:
        info = layout.get_info(index)
        if info.layer not in by_number:
            continue
        shapes = 0
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            faults.append(("removed", "%s holds %d shapes on %s (%d/%d)" % (
                path, shapes, by_number[info.layer], info.layer, info.datatype)))
    vias = [cell.name for cell in layout.each_cell() if REDUCED_STACK_VIA.lower() in cell.name.lower()]
    if vias:
        faults.append(("via7pad", "%s has cells %s" % (path, " ".join(vias))))
    say("%s: top cell %s, %d cells, %d layers, layers %s checked" % (
        path, tops[0].name, layout.cells(), len(indexes),
        " ".join("%s %d" % (name, number) for name, number in sorted(numbers.items(), key=lambda item: item[1]))))
    return faults


def report(label, faults):
    for reason, message in faults:
        say("%s: %s: %s" % (label, reason, message))


# Bad copies

def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        raise Unreadable("self-test: pin %s not found in the LEF" % name)
    return match


def swap_pins(text, first, second):
    blocks = [pin_block(text, name) for name in (first, second)]
    rects = [re.search(r"RECT .*;", block.group(0)).group(0) for block in blocks]
    swapped = [block.group(0).replace(rects[index], rects[1 - index]) for index, block in enumerate(blocks)]
    for block, new in zip(blocks, swapped):
        text = text.replace(block.group(0), new)
    return text


def move_pin_east(text, name, width):
    block = pin_block(text, name).group(0)
    match = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
    x_low, y_low, x_high, y_high = [float(value) for value in match.groups()]
    moved = "RECT %.3f %s %.3f %s ;" % (width - x_high, match.group(2), width - x_low, match.group(4))
    return text.replace(block, block.replace(match.group(0), moved))


def relayer_pin(text, name, layer):
    block = pin_block(text, name).group(0)
    return text.replace(block, re.sub(r"LAYER \w+ ;", "LAYER %s ;" % layer, block))


def drop_supply_port(text, name):
    block = pin_block(text, name).group(0)
    port = re.search(r"    PORT\n.*?    END\n", block, re.S).group(0)
    return text.replace(block, block.replace(port, "", 1))


def add_obstruction(text, layer):
    return text.replace("  OBS\n", "  OBS\n    LAYER %s ;\n     RECT  10 10 20 20 ;\n" % layer, 1)


def drop_obstruction(text, layer):
    return re.sub(r"^    LAYER %s ;\n(     RECT [^\n]*\n)+" % layer, "", text, count=1, flags=re.M)


def resize(text):
    return re.sub(r"SIZE (\S+) BY", lambda match: "SIZE %.3f BY" % (float(match.group(1)) + 1.0), text, count=1)


def add_via(text):
    via = ("VIA %s DEFAULT\n  LAYER M7 ;\n    RECT -0.05 -0.05 0.05 0.05 ;\n  LAYER V9 ;\n"
           "    RECT -0.05 -0.05 0.05 0.05 ;\n  LAYER Pad ;\n    RECT -0.05 -0.05 0.05 0.05 ;\nEND %s\n\n" %
           (REDUCED_STACK_VIA, REDUCED_STACK_VIA))
    return text.replace("MACRO intra_trial", via + "MACRO intra_trial", 1)


def rename_pin(text, name):
    block = pin_block(text, name).group(0)
    return text.replace(block, block.replace(name, name + "_renamed"))


def write_gds(path, layer, cell_name=None):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("intra_trial")
    top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 544, 20000))
    if layer is not None:
        top.shapes(layout.layer(layer, 0)).insert(kdb.Box(100, 100, 200, 200))
    if cell_name:
        via = layout.create_cell(cell_name)
        via.shapes(layout.layer(70, 0)).insert(kdb.Box(-50, -50, 50, 50))
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(272, 10000)))
    layout.write(path)


def self_test(args, lef_text, database, numbers):
    out = args.bad_dir
    os.makedirs(out, exist_ok=True)
    west = pin_order.edges()["west"][1][0]
    width = database.die[2] / database.units
    cases = [
        ("pins_swapped.lef", "order", swap_pins(lef_text, west[3], west[4])),
        ("pin_wrong_edge.lef", "edge", move_pin_east(lef_text, west[0], width)),
        ("pin_wrong_layer.lef", "layer", relayer_pin(lef_text, west[1], "M5")),
        ("pin_renamed.lef", "pins", rename_pin(lef_text, west[2])),
        ("supply_missing.lef", "supply", drop_supply_port(lef_text, "VDD")),
        ("shape_m8.lef", "removed", add_obstruction(lef_text, "M8")),
        ("shape_v9.lef", "removed", add_obstruction(lef_text, "V9")),
        ("via7pad.lef", "via7pad", add_via(lef_text)),
        ("obstruction_missing.lef", "obstruction", drop_obstruction(lef_text, "M3")),
        ("die_size.lef", "die", resize(lef_text)),
    ]
    caught = 0
    total = 0
    for name, reason, text in cases:
        total += 1
        path = os.path.join(out, name)
        if text == lef_text:
            say("self-test: %s could not be made" % name)
            continue
        with open(path, "w") as handle:
            handle.write(text)
        try:
            faults = check_lef(read_lef(path), database, verbose=False)
        except Unreadable as error:
            faults = [("unreadable", str(error))]
        caught += verdict(path, reason, faults)

    # netlist with the router's via as a cell
    total += 1
    path = os.path.join(out, "via7pad.v")
    with open(args.netlist) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    with open(path, "w") as handle:
        handle.write(text[:end] + " %s via7pad_0 ();\n" % REDUCED_STACK_VIA + text[end:])
    caught += verdict(path, "via7pad", check_netlist(path))

    # small layouts with a shape on V9, on Pad, and the router's via as a cell
    for name, layer, cell_name in (("shape_v9.gds", numbers["V9"], None), ("shape_pad.gds", numbers["Pad"], None),
                                   ("via7pad.gds", None, "VIA_" + REDUCED_STACK_VIA)):
        total += 1
        path = os.path.join(out, name)
        write_gds(path, layer, cell_name)
        caught += verdict(path, "via7pad" if cell_name else "removed", check_gds(path, numbers))
    say("self-test: %d of %d bad copies rejected for their reason" % (caught, total))
    return caught == total


def verdict(path, reason, faults):
    reasons = sorted({fault[0] for fault in faults})
    if reason in reasons:
        message = next(fault[1] for fault in faults if fault[0] == reason)
        say("self-test: %s rejected for %s: %s" % (os.path.basename(path), reason, message))
        return 1
    say("self-test: %s NOT rejected for %s (reasons found: %s)" % (os.path.basename(path), reason,
                                                                   " ".join(reasons) or "none"))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views", help="hand-off views folder")
    parser.add_argument("--odb", default="build/flow/9_final.odb", help="final database")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, for the GDS layer numbers")
    parser.add_argument("--drc-deck", required=True, help="the kit's KLayout DRC deck, for the Pad layer number")
    parser.add_argument("--bad-dir", default="build/checks/views_lef_bad", help="where the self-test writes bad copies")
    parser.add_argument("--self-test", action="store_true", help="expect every bad copy to be rejected for its reason")
    args = parser.parse_args()
    lef_path = os.path.join(args.views, "intra_trial.lef")
    args.netlist = os.path.join(args.views, "intra_trial.v")
    gds_path = os.path.join(args.views, "intra_trial.gds")

    try:
        numbers = layer_numbers(args.lyt, args.drc_deck)
        say("reading %s" % args.odb)
        database = read_database(args.odb)
        say("die %.3f x %.3f um, %d signal terminals, supply %s" % (
            database.die[2] / database.units, database.die[3] / database.units, len(database.terminals),
            " ".join(sorted(database.supply_pins))))
        say("reading %s" % lef_path)
        lef = read_lef(lef_path)
        say("LEF size %.3f x %.3f um, %d pins, obstructions on %s" % (
            lef.size[0], lef.size[1], len(lef.pins),
            " ".join(sorted({layer for layer, rect, _ in lef.obstructions}))))
        faults = check_lef(lef, database)
        report("LEF", faults)
        netlist_faults = check_netlist(args.netlist)
        report("netlist", netlist_faults)
        gds_faults = check_gds(gds_path, numbers)
        report("GDS", gds_faults)
        faults += netlist_faults + gds_faults
        if args.self_test:
            if faults:
                say("self-test: the views fail before any fault is planted")
                say("FAIL")
                return 1
            passed = self_test(args, lef.text, database, numbers)
            say("PASS" if passed else "FAIL")
            return 0 if passed else 1
    except Unreadable as error:
        say("cannot check: %s" % error)
        say("FAIL")
        return 1

    if faults:
        say("%d faults" % len(faults))
        say("FAIL")
        return 1
    say("%d signal pins, %d supply pins, the obstructions and the layers agree with the database" % (
        len(database.terminals), len(SUPPLY)))
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
