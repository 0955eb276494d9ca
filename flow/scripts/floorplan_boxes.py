"""Floorplan boxes of the final database"""

import json
import os
import re
import sys

from common import build_path, fail, load, plain_name

SCRIPT = "floorplan_boxes"

# Units in legend order, each with the instance-name pattern of its own named cells
UNITS = [
    ("lane array", r"^u_xform/"),
    ("quantizer", r"^u_quant/"),
    ("reconstruction", r"^u_recon/"),
    ("sequencer", r"^u_seq/"),
    ("register file", r"^u_regs/"),
    ("arbiters and top level", r"^(u_\w+_arb|u_fwd_buf\d|u_inv_buf\d|u_lfnst|u_rec_[hv]\d|u_lvl\d)/"
                               r"|^core_(rst_n|aresetn)_reg$"),
]
GLUE = "arbiters and top level"

# Cells that clock tree synthesis and the repairs put in, by the names the tools give them.
# Gate clones (cloneN) are logic of the design and stay with their unit.
FLOW_ADDED = ("clock tree and repair cells",
              r"^(clkbuf_|clkload\d|delaybuf_|aclk_balance_|clk_port_buffer|clock_reach\d|sram_clock_leaf_"
              r"|scan_in_\d+_port_buffer|place\d|hold\d|rebuffer\d|split\d|wire\d|load_slew\d|input\d|output\d)")

# Port groups along the edges, each with its label
PIN_GROUPS = [
    ("cmd_", r"^cmd_"),
    ("res_", r"^res_"),
    ("prd_", r"^prd_"),
    ("rec_", r"^rec_"),
    ("lvl_", r"^lvl_"),
    ("clocks, resets, AXI4-Lite, scan", r"^(clk|aclk|rst_n|aresetn|s_axi_\w+|scan_\w+)(\[\d+\])?$"),
]

# Broadcast nets (enables, selects, resets) join cells of every unit, so they are left out of the graph.
MAX_NET_PINS = 16

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def box_list(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def main():
    odb_file = sys.argv[1] if len(sys.argv) > 1 else build_path("9_final.odb")
    json_file = sys.argv[2] if len(sys.argv) > 2 else build_path("floorplan_boxes.json")
    if not os.path.isfile(odb_file):
        fail(SCRIPT, "missing %s" % odb_file)
    print("%s: reading %s" % (SCRIPT, odb_file), flush=True)
    _, design = load(odb_file)
    block = design.getBlock()

    # sort instances into macros, logic and physical-only cells
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() not in PHYSICAL_TYPES:
            cells.append(inst)
    if not macros:
        fail(SCRIPT, "no block instances in %s" % odb_file)
    print("%s: %d macros, %d standard cells" % (SCRIPT, len(macros), len(cells)), flush=True)

    # seed the units from instance names
    nodes = macros + cells
    index = {inst.getId(): position for position, inst in enumerate(nodes)}
    names = [plain_name(inst) for inst in nodes]
    unit_patterns = [re.compile(pattern) for _, pattern in UNITS]
    flow_pattern = re.compile(FLOW_ADDED[1])
    glue = [name for name, _ in UNITS].index(GLUE)
    unit = [None] * len(nodes)
    added = [False] * len(nodes)
    for position, name in enumerate(names):
        if position < len(macros):
            unit[position] = glue
            continue
        if flow_pattern.match(name):
            added[position] = True
            continue
        for number, pattern in enumerate(unit_patterns):
            if pattern.match(name):
                unit[position] = number
                break
    seeds = [position for position in range(len(nodes)) if unit[position] is not None]
    print("%s: %d cells named by unit, %d added by the flow" % (SCRIPT, len(seeds) - len(macros), sum(added)),
          flush=True)

    # build the signal net graph
    net_members = []
    node_nets = [[] for _ in nodes]
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = sorted({index[iterm.getInst().getId()] for iterm in net.getITerms()
                          if iterm.getInst().getId() in index})
        if len(members) < 2 or len(members) > MAX_NET_PINS:
            continue
        for member in members:
            node_nets[member].append(len(net_members))
        net_members.append(members)
    print("%s: %d nets in the graph" % (SCRIPT, len(net_members)), flush=True)

    # Give each unnamed cell (yosys names most logic _N_, and names flops after a top-level net)
    # the unit most common among the named cells nearest to it in the net graph.
    # Cells added by the flow pass the search on but are drawn as their own group.
    frontier = seeds
    while frontier:
        votes = {}
        for position in frontier:
            for net in node_nets[position]:
                for member in net_members[net]:
                    if unit[member] is None:
                        tally = votes.setdefault(member, [0] * len(UNITS))
                        tally[unit[position]] += 1
        for member, tally in votes.items():
            unit[member] = max(range(len(UNITS)), key=lambda number: (tally[number], -number))
        frontier = list(votes)
    unreached = sum(1 for number, flow in zip(unit, added) if number is None and not flow)
    print("%s: %d cells not reached from a named cell, drawn as %s" % (SCRIPT, unreached, GLUE), flush=True)

    # collect cell boxes by group
    groups = [{"name": name, "pattern": pattern, "boxes": []} for name, pattern in UNITS]
    groups.append({"name": FLOW_ADDED[0], "pattern": FLOW_ADDED[1], "boxes": []})
    for position in range(len(macros), len(nodes)):
        if added[position]:
            group = groups[-1]
        else:
            group = groups[glue if unit[position] is None else unit[position]]
        group["boxes"].append(box_list(nodes[position].getBBox()))
    for group in groups:
        print("%s: %-28s %6d cells" % (SCRIPT, group["name"], len(group["boxes"])), flush=True)

    # find the pin edge of each macro from its signal pins
    macro_records = []
    for inst in macros:
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if not pins:
            fail(SCRIPT, "macro %s has no signal pins" % plain_name(inst))
        center_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        center_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        distances = {"west": center_x - box.xMin(), "east": box.xMax() - center_x,
                     "south": center_y - box.yMin(), "north": box.yMax() - center_y}
        edge = min(distances, key=distances.get)
        if edge in ("west", "east"):
            extent = [min(pin.yMin() for pin in pins), max(pin.yMax() for pin in pins)]
        else:
            extent = [min(pin.xMin() for pin in pins), max(pin.xMax() for pin in pins)]
        name = plain_name(inst)
        macro_records.append({"name": name.split("/")[0], "instance": name, "master": inst.getMaster().getName(),
                              "orient": inst.getOrient(), "box": box_list(box), "pin_edge": edge, "pin_extent": extent})
        print("%s: macro %-12s %s %s, pins on the %s edge" % (SCRIPT, name.split("/")[0], inst.getMaster().getName(),
                                                             inst.getOrient(), edge), flush=True)

    # group the ports and find the edge each group sits on
    die = block.getDieArea()
    pin_records = [{"label": label, "edge": None, "boxes": []} for label, _ in PIN_GROUPS]
    pin_patterns = [re.compile(pattern) for _, pattern in PIN_GROUPS]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain_name(bterm)
        matches = [number for number, pattern in enumerate(pin_patterns) if pattern.match(name)]
        if len(matches) != 1:
            fail(SCRIPT, "port %s matches %d pin groups" % (name, len(matches)))
        record = pin_records[matches[0]]
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                touches = (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                           ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax()))
                sides = [side for side, touching in touches if touching]
                if len(sides) != 1 or record["edge"] not in (None, sides[0]):
                    fail(SCRIPT, "port %s is not on the one edge of its group %s" % (name, record["label"]))
                record["edge"] = sides[0]
                record["boxes"].append(box_list(box))
    for record in pin_records:
        if not record["boxes"]:
            fail(SCRIPT, "no ports in pin group %s" % record["label"])
        print("%s: pins %-32s %3d on the %s edge" % (SCRIPT, record["label"], len(record["boxes"]), record["edge"]),
              flush=True)

    # write the boxes in database units
    result = {
        "design": block.getName(),
        "dbu_per_micron": block.getDbUnitsPerMicron(),
        "die": box_list(die),
        "core": box_list(block.getCoreArea()),
        "groups": groups,
        "macros": macro_records,
        "pins": pin_records,
    }
    os.makedirs(os.path.dirname(os.path.abspath(json_file)), exist_ok=True)
    with open(json_file, "w") as handle:
        json.dump(result, handle, separators=(",", ":"))
    print("%s: wrote %s" % (SCRIPT, json_file), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
