"""SLVT share of standard cells"""

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO_NAME = re.compile(r"^fakeram\w*$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri|assign|parameter|localparam|defparam)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\((.*)\)$", re.S)


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """Cell counts of the top module of a structural Verilog netlist, with submodules expanded."""
    with open(path, errors="replace") as handle:
        text = strip_comments(handle.read())

    # split into modules
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        fail("no module in %s" % path)
    rest = re.sub(r"\bmodule\b.*?\bendmodule\b", " ", text, flags=re.S)
    if rest.strip() and not re.fullmatch(r"(\s|`[^\n]*)*", rest):
        fail("text outside any module in %s: %r" % (path, rest.strip()[:80]))

    # classify every statement of each module
    contents = {}
    for name, body in modules.items():
        statements = body.split(";")
        header, statements = statements[0], statements[1:]
        if not re.match(r"^\s*(#\s*\(.*\))?\s*(\(.*\))?\s*$", header, re.S):
            fail("module %s: unparsed header %r" % (name, header.strip()[:80]))
        cells = Counter()
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail("module %s: unparsed statement %r" % (name, statement[:80]))
            cells[match.group(1)] += 1
        contents[name] = cells

    # find the top and expand submodules
    used = {cell for cells in contents.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail("expected one top module, found %s" % (" ".join(tops) or "none"))

    def flatten(name, depth=0):
        if depth > 64:
            fail("module %s nests too deep" % name)
        total = Counter()
        for cell, count in contents[name].items():
            if cell in contents:
                for leaf, leaf_count in flatten(cell, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return tops[0], flatten(tops[0])


def read_database(path):
    """Cell counts of the block in an OpenDB database; macros are masters of class BLOCK."""
    try:
        import odb
    except ImportError:
        fail("the odb module is missing: run this under openroad -python for a database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s holds no design" % path)
    block = db.getChip().getBlock()
    counts = Counter()
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        counts[master.getName()] += 1
        if master.isBlock():
            kinds[master.getName()] = "macro"
        elif master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP") or master.isFiller():
            kinds[master.getName()] = "physical"
    return block.getName(), counts, kinds


def judge(path, limit):
    """Print the flavour counts of a design and return whether its SLVT share is within the limit."""
    if not os.path.isfile(path):
        fail("%s not found" % path)
    print("slvt_share: reading %s" % path)
    if path.endswith(".odb"):
        top, counts, kinds = read_database(path)
    elif path.endswith((".v", ".sv")):
        top, counts = read_netlist(path)
        kinds = {}
    else:
        fail("%s is neither a .v netlist nor an .odb database" % path)

    # sort cells into flavours
    flavours = Counter()
    skipped = Counter()
    unknown = []
    for cell, count in counts.items():
        kind = kinds.get(cell)
        if kind is None:
            if MACRO_NAME.match(cell):
                kind = "macro"
            elif PHYSICAL_NAME.match(cell):
                kind = "physical"
        if kind:
            skipped[kind] += count
            continue
        match = CELL_NAME.match(cell)
        if not match:
            unknown.append(cell)
            continue
        flavours[match.group(1)] += count
    if unknown:
        fail("cells of no ASAP7 flavour: %s" % " ".join(sorted(unknown)[:20]))
    total = sum(flavours.values())
    if total == 0:
        fail("%s holds no standard cells" % top)

    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    for flavour, count in sorted(flavours.items(), key=lambda item: -item[1]):
        print("slvt_share: %-5s %7d cells  %5.1f %%" % (names[flavour], count, 100.0 * count / total))
    for kind, count in sorted(skipped.items()):
        print("slvt_share: %d %s instances not counted" % (count, kind))
    share = 100.0 * flavours["SL"] / total
    print("slvt_share: %s has %d of %d standard cells in SLVT, %.2f %%, limit %.1f %%" % (
        top, flavours["SL"], total, share, limit))
    return share <= limit


def self_test(limit):
    """Expect a netlist over the limit and one with an unreadable statement to fail."""
    import tempfile
    cells = ["NAND2x1_ASAP7_75t_L"] * 6 + ["INVx1_ASAP7_75t_SL"] * 3 + ["fakeram7_64x256"]
    body = "".join("  %s u%d (.A(a), .Y(y));\n" % (cell, index) for index, cell in enumerate(cells))
    cases = {
        "heavy.v": "module heavy (a, y);\n  input a;\n  output y;\n%sendmodule\n" % body,
        "garbled.v": "module garbled (a, y);\n  input a;\n  output y;\n%s  this is not a statement;\nendmodule\n" % body,
    }
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text in cases.items():
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            try:
                passed = judge(path, limit)
                reason = "over the limit" if not passed else None
            except Unreadable as error:
                reason = str(error)
            print("slvt_share: self-test %s %s" % (name, "failed as expected: " + reason if reason else "passed, expected a failure"))
            caught += reason is not None
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="a netlist (.v) or an OpenDB database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--self-test", action="store_true", help="expect two bad netlists to fail")
    args = parser.parse_args()
    if args.design is None and not args.self_test:
        parser.error("name a design or give --self-test")

    try:
        passed = self_test(args.limit) if args.self_test else judge(args.design, args.limit)
    except Unreadable as error:
        print("slvt_share: %s" % error)
        passed = False
    print("slvt_share: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
