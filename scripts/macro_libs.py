"""SRAM views without power"""

# The kit's SRAM views carry placeholder internal power. Sign-off adds the specification's
# SRAM power to each instance, so the views that it reads must carry none of their own, or
# the SRAMs would count twice in power and IR drop.

import argparse
import gzip
import os
import re
import sys

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
POWER_LINE = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*$", re.M)
TIMING_GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def strip_power(text):
    pieces = []
    position = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        position = group_end(text, match.start())
    pieces.append(text[position:])
    return POWER_LINE.sub("", "".join(pieces))


def check(source, result):
    problems = []
    if POWER_GROUP.search(result) or POWER_LINE.search(result):
        problems.append("power groups remain")
    if len(TIMING_GROUP.findall(source)) != len(TIMING_GROUP.findall(result)):
        problems.append("timing arcs changed: %d in the kit's view, %d in the copy"
                        % (len(TIMING_GROUP.findall(source)), len(TIMING_GROUP.findall(result))))
    if result.count("{") != result.count("}"):
        problems.append("unbalanced braces")
    if len(POWER_GROUP.findall(source)) == 0:
        problems.append("the kit's view has no power groups, so nothing was taken out")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libs", nargs="+", help="the kit's SRAM Liberty views")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for path in args.libs:
        name = os.path.basename(path).replace(".gz", "")
        print("macro_libs: %s" % name)
        source = read(path)
        try:
            result = strip_power(source)
        except ValueError as error:
            print("macro_libs: FAIL %s: %s" % (name, error))
            failed = True
            continue
        problems = check(source, result)
        if problems:
            print("macro_libs: FAIL %s: %s" % (name, ", ".join(problems)))
            failed = True
            continue
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(result)
        print("macro_libs: %s written, %d power groups taken out"
              % (name, len(POWER_GROUP.findall(source))))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
