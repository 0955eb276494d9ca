"""Scan flop swap"""

import re

import odb
from common import build_path, fail, load

SCRIPT = "scan_swap"
tech, design = load(liberty=True)
design.readVerilog(build_path("1_synth.v"))
design.link("intra_trial")
block = design.getBlock()
db = tech.getDB()

# find the scan enable port
scan_enable = block.findNet("scan_en")
if scan_enable is None or block.findBTerm("scan_en") is None:
    fail(SCRIPT, "top port scan_en not found")

# collect every DFFHQN flop and its scan twin
swaps = []
for inst in block.getInsts():
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if match:
        twin = db.findMaster("SDFHx%s_ASAP7_75t_%s" % match.groups())
        if twin is None:
            fail(SCRIPT, "no scan twin for %s" % inst.getMaster().getName())
        swaps.append((inst, twin))
print("%s: %d DFFHQN flops to swap" % (SCRIPT, len(swaps)))

# replace each flop by its twin under the same name
for inst, twin in swaps:
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)

    # Tie SI to the flop's own QN until the chains are stitched, so that no SI is an
    # unconstrained endpoint and each SI already sees a register path.
    if nets["QN"] is None:
        fail(SCRIPT, "%s has no QN net" % name)
    scan.findITerm("SI").connect(nets["QN"])

# report flops left without a scan twin
left = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isSequential() and not master.isBlock() and not master.getName().startswith(("SDFH", "ICG")):
        left[master.getName()] = left.get(master.getName(), 0) + 1
for name, count in sorted(left.items()):
    print("%s: %d %s left without a scan twin" % (SCRIPT, count, name))
if left:
    fail(SCRIPT, "sequential cells other than SDFH and ICG remain")

print("%s: %d scan flops, SE on scan_en, SI on its own QN until stitched" % (SCRIPT, len(swaps)))
design.writeDb(build_path("2_scan.odb"))
