"""Removed layers in a GDS"""

import argparse
import os
import re
import sys
import tempfile

# ASAP7 GDS layer numbers of the removed stack, as the kit's KLayout layer properties give them.
# Every datatype counts (drawing 0, label 2, net 3, blockage 4, pin 251).
REMOVED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90}


class Unreadable(Exception):
    pass


def kit_numbers(path):
    """Layer numbers of the removed layers' drawing purpose in a KLayout .lyp file."""
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)\s+drawing\s*</name>", entry)
        if name and name.group(3) in REMOVED:
            numbers[name.group(3)] = int(name.group(1))
    return numbers


def removed_shapes(kdb, path):
    """Print and return the removed layers of a GDS that hold shapes."""
    if not os.path.isfile(path):
        raise Unreadable("%s not found" % path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    tops = list(layout.top_cells())
    if not tops:
        raise Unreadable("%s has no cell" % path)
    top_names = "top cell " + tops[0].name if len(tops) == 1 else "%d top cells" % len(tops)
    print("check_gds_layers: %s, %d cells, %s" % (path, layout.cells(), top_names))

    # count shapes on each removed layer under every top cell
    removed_numbers = {number: name for name, number in REMOVED.items()}
    found = []
    indexes = list(layout.layer_indexes())
    if not indexes:
        raise Unreadable("%s has no layers" % path)
    for index in indexes:
        info = layout.get_info(index)
        if info.layer not in removed_numbers:
            continue
        shapes = 0
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        label = "%s %d/%d" % (removed_numbers[info.layer], info.layer, info.datatype)
        print("check_gds_layers: %s holds %d shapes" % (label, shapes))
        if shapes:
            found.append("%s (%d shapes)" % (label, shapes))
    print("check_gds_layers: %d layers read" % len(indexes))
    return found


def self_test(kdb):
    """Write a GDS with an M8 strap and a V7 cut in a subcell, and expect both found."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "removed_layers.gds")
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("removed_layers")
        strap = layout.create_cell("strap")
        strap.shapes(layout.layer(REMOVED["M8"], 0)).insert(kdb.Box(0, 0, 1600, 20000))
        strap.shapes(layout.layer(REMOVED["V7"], 0)).insert(kdb.Box(100, 100, 180, 180))
        top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 544, 20000))
        top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(5000, 0)))
        layout.write(path)
        found = removed_shapes(kdb, path)
    names = sorted(entry.split()[0] for entry in found)
    print("check_gds_layers: self-test found %s" % (", ".join(found) or "nothing"))
    return names == ["M8", "V7"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", help="the layout, for example build/flow/6_final.gds")
    default_lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--lyp", default=default_lyp, help="the kit's KLayout layer properties")
    parser.add_argument("--self-test", action="store_true", help="expect a GDS with M8 and V7 shapes to fail")
    args = parser.parse_args()
    if args.gds is None and not args.self_test:
        parser.error("name a GDS or give --self-test")

    try:
        try:
            import klayout.db as kdb
        except ImportError:
            raise Unreadable("klayout.db is missing: run this with $PYTHON_EXE")

        # confirm the layer numbers against the kit
        if not os.path.isfile(args.lyp):
            raise Unreadable("layer properties %s not found" % args.lyp)
        numbers = kit_numbers(args.lyp)
        for name, number in sorted(REMOVED.items()):
            if numbers.get(name) != number:
                raise Unreadable("%s is %s in %s, expected %d" % (name, numbers.get(name, "missing"), args.lyp, number))
        print("check_gds_layers: %s agrees on %s" % (
            os.path.basename(args.lyp), ", ".join("%s %d" % item for item in sorted(REMOVED.items()))))

        if args.self_test:
            passed = self_test(kdb)
        else:
            found = removed_shapes(kdb, args.gds)
            if found:
                print("check_gds_layers: shapes on removed layers: %s" % ", ".join(found))
            else:
                print("check_gds_layers: no shape on %s" % ", ".join(sorted(REMOVED)))
            passed = not found
    except Unreadable as error:
        print("check_gds_layers: %s" % error)
        passed = False
    print("check_gds_layers: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
