"""Cells by unit"""

import argparse
import json
import re
import sys
from collections import Counter

UNITS = [
    ("u_xform", "Lane array"),
    ("u_quant", "Quantizer"),
    ("u_recon", "Reconstruction"),
    ("u_seq", "Sequencer and residual intake"),
    ("u_regs", "Register file"),
    ("arbiters", "SRAM arbiters"),
]
LANE_PARTS = [
    ("lanes", "32 lanes"),
    ("u_feed", "Feeders"),
    ("u_collect", "Result collection"),
    ("u_post", "Butterfly and output stage"),
    ("u_sum", "LFNST adder trees"),
    ("u_sched", "Pass scheduler"),
    ("array", "Array control and line registers"),
]


def read_stat(path):
    text = open(path, errors="replace").read()

    # skip the log lines that yosys writes ahead of the JSON
    start = text.find("{\n")
    end = text.rfind("}")
    if start < 0 or end < start:
        raise ValueError("no JSON object in %s" % path)
    return json.loads(text[start:end + 1])["modules"]


def flat_cells(path):
    """Standard cells in a flat synthesis report, without the SRAM macros."""
    total = None
    macros = 0
    for line in open(path, errors="replace"):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and fields[0].isdigit():
            total = int(fields[0])
        elif len(fields) >= 2 and fields[-1].startswith("fakeram") and fields[0].isdigit():
            macros += int(fields[0])
    return None if total is None else total - macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--flat-stat", help="the flow's synthesis report, for the comparison with the flat count")
    args = parser.parse_args()
    try:
        modules = read_stat(args.stat)
    except (OSError, ValueError) as error:
        print("unit_cells: FAIL, %s" % error)
        return 1

    # count leaf cells of each module, without submodule instances and macros
    units = Counter()
    logic = Counter()
    parts = Counter()
    part_logic = Counter()
    macros = 0
    for name, module in modules.items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1].split(".") if "$" in name else [name]
        by_type = module.get("num_cells_by_type", {})
        leaf = sum(count for cell, count in by_type.items() if cell.endswith(("_L", "_SL", "_R")))
        buffers = sum(count for cell, count in by_type.items() if cell.startswith(("BUF", "TIE")))
        macros += sum(count for cell, count in by_type.items() if cell.startswith("fakeram"))
        unit = path[1] if len(path) > 1 else "top"
        if unit.endswith("_arb"):
            unit = "arbiters"
        units[unit] += leaf
        logic[unit] += leaf - buffers
        if unit == "u_xform":
            part = "array" if len(path) < 3 else re.sub(r"\[\d+\]", "", path[2])
            if any(".u_lane" in "." + step for step in path):
                part = "lanes"
            part = part if part in dict(LANE_PARTS) else "array"
            parts[part] += leaf
            part_logic[part] += leaf - buffers
    known = {key for key, _ in UNITS} | {"top"}
    unknown = sorted(unit for unit in units if unit not in known and units[unit])
    if unknown:
        print("unit_cells: FAIL, cells in units that the table does not name: %s" % ", ".join(unknown))
        return 1
    if macros != 11:
        print("unit_cells: FAIL, %d SRAM macros found, 11 expected" % macros)
        return 1

    # print the table
    total = sum(units.values())
    print("unit_cells: %d standard cells with the units kept apart, and %d SRAM macros" % (total, macros))
    print("%-34s %8s %6s %16s" % ("Unit", "Cells", "Share", "Without buffers"))
    for key, label in UNITS:
        print("%-34s %8d %5.1f%% %16d" % (label, units[key], 100.0 * units[key] / total, logic[key]))
        if key == "u_xform":
            for part, part_label in LANE_PARTS:
                print("  %-32s %8d %6s %16d" % (part_label, parts[part], "", part_logic[part]))
    print("%-34s %8d %6s %16d" % ("Top level", units["top"], "", logic["top"]))
    print("%-34s %8d %6s %16d" % ("Total", total, "", sum(logic.values())))
    if args.flat_stat:
        flat = flat_cells(args.flat_stat)
        if flat is None:
            print("unit_cells: FAIL, no cell count in %s" % args.flat_stat)
            return 1
        print("unit_cells: the flow's flat synthesis has %d cells, %.1f%% fewer" % (flat, 100.0 * (total - flat) / total))
    print("unit_cells: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
