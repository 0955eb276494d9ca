#!/usr/bin/env python3
"""Reduced metal stack check"""

import argparse
import os
import re
import sys

REMOVED = {"M8", "M9", "V7", "V8"}
SECTION = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SPACING|PROPERTYDEFINITIONS|UNITS)\b\s*(\S*)")


def code_of(line):
    return line.split("#", 1)[0]


def mentions(lines):
    found = set()
    for line in lines:
        found.update(name for name in REMOVED if re.search(r"(?<![\w.])%s(?![\w.])" % name, code_of(line)))
    return found


def sections(lines):
    """Map each line index to its top-level section (start, end, kind, name)."""
    owner = {}
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if match and not lines[index].lstrip().startswith("#"):
            kind, name = match.group(1), match.group(2)
            closing = kind if kind in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") else name
            end = index + 1
            while end < len(lines) and not re.match(r"^\s*END\s+%s\s*$" % re.escape(closing), lines[end]):
                end += 1
            if end == len(lines):
                raise SystemExit("check_stack: FAIL, %s %s has no END" % (kind, name))
            for line in range(index, end + 1):
                owner[line] = (index, end, kind, name)
            index = end + 1
        else:
            index += 1
    return owner


def layer_names(lines):
    return {m.group(1) for m in (re.match(r"^\s*LAYER\s+(\S+)\s*$", l) for l in lines) if m}


def check_lef(kit_path, derived_path):
    errors = []
    with open(kit_path) as handle:
        kit = handle.read().splitlines()
    with open(derived_path) as handle:
        derived = handle.read().splitlines()

    # match derived lines in order against the kit, blank lines aside
    kit_lines = [i for i, line in enumerate(kit) if line.strip()]
    derived_lines = [line for line in derived if line.strip()]
    kept = set()
    position = 0
    for line in derived_lines:
        while position < len(kit_lines) and kit[kit_lines[position]] != line:
            position += 1
        if position == len(kit_lines):
            errors.append("derived line not in the kit, or out of order: %r" % line)
            return errors
        kept.add(kit_lines[position])
        position += 1
    deleted = [i for i in kit_lines if i not in kept]

    # every deleted line belongs to an entry that names a removed layer
    owner = sections(kit)
    entries = {}
    for index in deleted:
        if index not in owner:
            errors.append("kit line %d removed outside any entry: %r" % (index + 1, kit[index]))
            continue
        entries.setdefault(owner[index], []).append(index)
    for (start, end, kind, name), lines in sorted(entries.items()):
        whole = [i for i in range(start, end + 1) if kit[i].strip()]
        if kind == "LAYER" and name in REMOVED:
            if lines != whole:
                errors.append("LAYER %s only partly removed" % name)
        elif lines == whole:
            if not mentions(kit[start + 1:end]):
                errors.append("%s %s removed but names no removed layer" % (kind, name))
        elif not mentions([kit[i] for i in lines]):
            errors.append("lines of %s %s removed that name no removed layer" % (kind, name))
        print("check_stack: removed %s %s" % (kind, name) + ("" if lines == whole else " (in part)"))

    # nothing that names a removed layer is left
    for number, line in enumerate(derived, 1):
        if mentions([line]):
            errors.append("derived line %d still names %s: %r" % (number, ",".join(sorted(mentions([line]))), line))

    gone = layer_names(kit) - layer_names(derived)
    if gone != REMOVED:
        errors.append("layers removed are %s, expected exactly %s" % (sorted(gone), sorted(REMOVED)))
    return errors


def check_runtime(kit_platform, kit_dir):
    errors = []
    metals = {"M%d" % n for n in range(1, 8)}
    cuts = {"V%d" % n for n in range(1, 7)}

    with open(os.path.join(kit_platform, "openRoad/make_tracks.tcl")) as handle:
        expected = [l for l in handle.read().splitlines() if l.split()[1:2] and l.split()[1] in metals]
    with open(os.path.join(kit_dir, "tracks.tcl")) as handle:
        tracks = [l for l in handle.read().splitlines() if l.startswith("make_tracks")]
    if tracks != expected:
        errors.append("tracks.tcl differs from the kit's M1 to M7 tracks")

    with open(os.path.join(kit_platform, "setRC.tcl")) as handle:
        kit_rc = {tuple(l.split()[1:3]): l for l in handle.read().splitlines() if l.startswith("set_layer_rc")}
    with open(os.path.join(kit_dir, "setrc.tcl")) as handle:
        rc = {tuple(l.split()[1:3]): l for l in handle.read().splitlines() if l.startswith("set_layer_rc")}
    wanted = {("-layer", m) for m in metals} | {("-via", v) for v in cuts}
    if set(rc) != wanted:
        errors.append("setrc.tcl sets %s" % sorted(name for _, name in rc))
    for key, line in rc.items():
        if kit_rc.get(key) != line:
            errors.append("setrc.tcl value differs from the kit: %r" % line)

    for name in ("asap7.lyt", "asap7.lyp"):
        with open(os.path.join(kit_dir, "klayout", name)) as handle:
            text = handle.read()
        if re.search(r"(?<![\w.])(M8|M9|V7|V8)(?![\w])", text):
            errors.append("klayout/%s still names a removed layer" % name)
        if re.search(r"<source>\s*(75|80|85|90)/", text) or re.search(r":\s*(75|80|85|90)/", text):
            errors.append("klayout/%s still maps a removed GDS layer" % name)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--kit", default="build/kit", help="derived set-up folder")
    parser.add_argument("--lef", help="derived LEF to check (default: KIT/tech.lef)")
    parser.add_argument("--lef-only", action="store_true")
    args = parser.parse_args()

    kit_lef = os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef")
    derived = args.lef or os.path.join(args.kit, "tech.lef")
    for path in (kit_lef, derived):
        if not os.path.isfile(path):
            print("check_stack: FAIL, missing %s" % path)
            return 1

    print("check_stack: %s against %s" % (derived, kit_lef))
    errors = check_lef(kit_lef, derived)
    if not args.lef_only:
        errors += check_runtime(args.platform, args.kit)
    for error in errors:
        print("check_stack: error: %s" % error)
    print("check_stack: %s" % ("FAIL, %d errors" % len(errors) if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
