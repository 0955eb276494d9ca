"""Scan chain stitching"""

import json
import os

import odb
from common import build_path, fail, load, plain_name

SCRIPT = "scan_stitch"
CHAINS = 8
ACLK_CHAIN = CHAINS - 1
STRIP_UM = 20.0

tech, design = load(build_path("5_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Trace a clock pin back through gates and buffers to its port. Scan shift runs through
# every gate, so a gated flop belongs to the port that feeds its gate.
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver_of(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CKBUF", "HB")):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


# collect the scan flops by clock
flops = {"clk": [], "aclk": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    port = clock_port(inst.findITerm("CLK"))
    if port not in flops:
        fail(SCRIPT, "%s is clocked from %s, not from clk or aclk" % (plain_name(inst), port))
    flops[port].append(inst)
print("%s: %d clk flops and %d aclk flops" % (SCRIPT, len(flops["clk"]), len(flops["aclk"])))


# Order flops by clock branch, the flops behind each clock gate together, and within a
# branch in a serpentine over vertical strips, so that each link is short and joins flops
# of one branch. A link between branches of different insertion delay needs hold buffers.
def serpentine(insts):
    def key(inst):
        x, y = inst.getLocation()
        strip = int(x / (STRIP_UM * dbu))
        branch = inst.findITerm("CLK").getNet().getName()
        return (branch, strip, y if strip % 2 == 0 else -y, x)
    return sorted(insts, key=key)


# A chain must not end on a register that receives a toggle from the other clock, so that
# the scan output stays clear of the crossings.
def ends_clean(inst):
    return "sync" not in plain_name(inst)


def cut(insts, count):
    ordered = serpentine(insts)
    size = -(-len(ordered) // count)
    chains = [ordered[i:i + size] for i in range(0, len(ordered), size)]
    for chain in chains:
        for position in range(len(chain) - 1, -1, -1):
            if ends_clean(chain[position]):
                chain.append(chain.pop(position))
                break
        else:
            fail(SCRIPT, "no clean end flop for a chain")
    return chains


chains = cut(flops["clk"], CHAINS - 1) + cut(flops["aclk"], 1)
if len(chains) != CHAINS:
    fail(SCRIPT, "got %d chains, expected %d" % (len(chains), CHAINS))


# find the port's net, or for an output the net that its buffer reads
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(SCRIPT, "port %s not found" % name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


# stitch each chain from its scan_in to its scan_out
report = []
for index, chain in enumerate(chains):
    scan_in = "scan_in[%d]" % index
    scan_out = "scan_out[%d]" % index
    _, in_net = port_net(scan_in)

    # Input ports may carry a buffer from buffer_ports: feed the chain from its output.
    source = in_net
    for iterm in in_net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            source = iterm.getInst().findITerm("Y").getNet()
            break
    for inst in chain:
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(source)
        source = inst.findITerm("QN").getNet()

    # Output ports are driven by a port buffer that reads a tie cell until now.
    _, out_net = port_net(scan_out)
    driver = driver_of(out_net)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        buffer_input = driver.getInst().findITerm("A")
        old = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(source)
    elif driver is not None:
        fail(SCRIPT, "%s is driven by %s" % (scan_out, driver.getInst().getMaster().getName()))
    else:
        block.findBTerm(scan_out).disconnect()
        block.findBTerm(scan_out).connect(source)
        old = None

    # drop the tie cells and yosys buffers left without loads
    while old is not None and not any(i.isInputSignal() for i in old.getITerms()) and not old.getBTerms():
        driver = driver_of(old)
        odb.dbNet_destroy(old)
        if driver is None:
            break
        inst = driver.getInst()
        upstream = inst.findITerm("A")
        old = upstream.getNet() if upstream is not None else None
        odb.dbInst_destroy(inst)

    clock = "aclk" if index == ACLK_CHAIN else "clk"
    report.append({
        "index": index,
        "clock": clock,
        "scan_in": scan_in,
        "scan_out": scan_out,
        "cells": [{"name": plain_name(inst), "kind": "flop"} for inst in chain],
    })
    print("%s: chain %d on %s, %d flops" % (SCRIPT, index, clock, len(chain)))

# Each chain holds one clock, so no chain changes clock and no lockup latch is needed.
with open(build_path("5_1_scan_chains.json"), "w") as handle:
    json.dump({"chains": report}, handle, indent=1)

design.writeDb(build_path("5_1_scan.odb"))
design.evalTclString("write_verilog %s" % build_path("5_1_scan.v"))
print("%s: %d chains stitched" % (SCRIPT, len(report)))
