#!/usr/bin/env python3
"""Reduced metal stack set-up"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED = ("M8", "M9", "V7", "V8")
KEPT_METALS = ["M%d" % n for n in range(1, 8)]
KEPT_CUTS = ["V%d" % n for n in range(1, 7)]
BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO|SPACING|PROPERTYDEFINITIONS|UNITS)\b\s*(\S*)")


def names_removed(text):
    code = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    return any(re.search(r"(?<![\w.])%s(?![\w.])" % name, code) for name in REMOVED)


def split_blocks(lines):
    """Yield (kind, name, lines) for each top-level block or loose line."""
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match or lines[index].lstrip().startswith("#"):
            yield ("loose", None, [lines[index]])
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        closing = kind if kind in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") else name
        end = index + 1
        while end < len(lines) and not re.match(r"^\s*END\s+%s\s*$" % re.escape(closing), lines[end]):
            end += 1
        if end == len(lines):
            sys.exit("derive_stack: block %s %s has no END" % (kind, name))
        yield (kind, name, lines[index:end + 1])
        index = end + 1


def split_statements(body):
    """Split block body lines into statements that end with ';' outside quotes."""
    statements, current, quoted = [], [], False
    for line in body:
        current.append(line)
        code = line.split("#", 1)[0] if not quoted else line
        for char in code:
            if char == '"':
                quoted = not quoted
        if not quoted and code.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current:
        statements.append(current)
    return statements


def derive_lef(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    kept, dropped = [], []
    for kind, name, block in split_blocks(lines):
        text = "\n".join(block)
        if kind == "loose":
            if names_removed(text):
                sys.exit("derive_stack: loose line names a removed layer: %s" % text)
            kept.extend(block)
        elif kind == "LAYER" and name in REMOVED:
            dropped.append("LAYER %s" % name)
        elif kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and names_removed("\n".join(block[1:-1])):
            dropped.append("%s %s" % (kind, name))
        elif names_removed("\n".join(block[1:-1])):
            # Drop only the statements of a kept block that name a removed layer.
            body = []
            for statement in split_statements(block[1:-1]):
                if names_removed("\n".join(statement)):
                    dropped.append("%s %s: %s" % (kind, name, " ".join(s.strip() for s in statement)))
                else:
                    body.extend(statement)
            kept.extend([block[0]] + body + [block[-1]])
        else:
            kept.extend(block)
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    return dropped


def derive_tracks(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    out = ["# Routing tracks of the reduced stack, derived from %s" % source]
    for line in lines:
        fields = line.split()
        if len(fields) > 1 and fields[0] == "make_tracks" and fields[1] in KEPT_METALS:
            out.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return len(out) - 1


def derive_rc(source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    out = ["# Layer and wire RC of the reduced stack, derived from %s" % source]
    for line in lines:
        layer = re.search(r"-(layer|via)\s+(\S+)", line)
        if line.startswith("set_layer_rc") and layer and layer.group(2) in KEPT_METALS + KEPT_CUTS:
            out.append(line)
        elif line.startswith("set_wire_rc"):
            out.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")


def derive_klayout(source_dir, target_dir, tech_lef):
    with open(os.path.join(source_dir, "asap7.lyt")) as handle:
        lyt = handle.read()

    # find the GDS layers of the removed names from the LEF/DEF layer map
    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", lyt, re.S).group(1)
    entries = re.findall(r"'([^']*)'", layer_map)
    removed_gds = set()
    kept_entries = []
    for entry in entries:
        name, gds = [part.strip() for part in entry.split(":")]
        if name.split(".")[0] in REMOVED:
            removed_gds.add(int(gds.split("/")[0]))
        else:
            kept_entries.append("'%s'" % entry)
    lyt = lyt.replace(layer_map, ";".join(kept_entries))

    # drop connections and symbols that name a removed layer
    def keep_element(match):
        return "" if names_removed(match.group(0).replace(",", " ").replace("=", " ")) else match.group(0)
    lyt = re.sub(r"[ \t]*<connection>[^<]*</connection>\n", keep_element, lyt)
    lyt = re.sub(r"[ \t]*<symbols>[^<]*</symbols>\n", keep_element, lyt)

    lyt = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % target_dir, lyt)
    lyt = re.sub(r"<lef-files>[^<]*</lef-files>", "<lef-files>%s</lef-files>" % tech_lef, lyt)
    with open(os.path.join(target_dir, "asap7.lyt"), "w") as handle:
        handle.write(lyt)

    tree = ElementTree.parse(os.path.join(source_dir, "asap7.lyp"))
    root = tree.getroot()
    for properties in list(root.findall("properties")):
        source = properties.findtext("source") or ""
        layer = re.match(r"\s*(\d+)/", source)
        if layer and int(layer.group(1)) in removed_gds:
            root.remove(properties)
    tree.write(os.path.join(target_dir, "asap7.lyp"), encoding="utf-8", xml_declaration=True)
    return sorted(removed_gds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    os.makedirs(os.path.join(args.out, "klayout"), exist_ok=True)
    tech_lef = os.path.abspath(os.path.join(args.out, "tech.lef"))

    print("derive_stack: reading %s" % args.platform)
    dropped = derive_lef(os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef"), tech_lef)
    for entry in dropped:
        print("derive_stack: removed %s" % entry)

    count = derive_tracks(os.path.join(args.platform, "openRoad/make_tracks.tcl"), os.path.join(args.out, "tracks.tcl"))
    print("derive_stack: %d track lines for M1 to M7" % count)

    derive_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(args.out, "setrc.tcl"))
    gds = derive_klayout(os.path.join(args.platform, "KLayout"), os.path.abspath(os.path.join(args.out, "klayout")), tech_lef)
    print("derive_stack: KLayout set-up without GDS layers %s" % ", ".join(map(str, gds)))
    print("derive_stack: wrote %s" % args.out)


if __name__ == "__main__":
    main()
