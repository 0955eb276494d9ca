#!/usr/bin/env python3
"""Clock tree insertion delay and skew"""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "clock_tree.tcl")
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "aclk")
GROUPS = ("register", "sram", "gate", "all")
TOTAL_THREADS = 4
SESSION_TIMEOUT = 1800
REACH_MESSAGE = "has no arrival from clk or aclk"


def say(message):
    print("clock_tree: " + message, flush=True)


def finish(failures):
    for failure in failures:
        say("FAIL " + failure)
    if failures:
        say("FAIL (%d failures)" % len(failures))
        sys.exit(1)
    say("PASS")
    sys.exit(0)


def run_sessions(jobs, database, parasitics, parallel):
    """Run one openroad session per (name, corner, folder) job, a few at a time; return their exit codes."""
    parallel = max(1, min(len(jobs), parallel))
    threads = max(1, TOTAL_THREADS // parallel)
    pending = list(jobs)
    running = {}
    codes = {}
    while pending or running:
        while pending and len(running) < parallel:
            name, corner, folder = pending.pop(0)
            os.makedirs(folder, exist_ok=True)
            env = dict(os.environ, CLOCK_TREE_CORNER=corner, CLOCK_TREE_DB=database[name],
                       CLOCK_TREE_SPEF=parasitics, CLOCK_TREE_OUT=folder, CLOCK_TREE_THREADS=str(threads))
            log_path = os.path.join(folder, "clock_tree_%s.log" % corner)
            log = open(log_path, "w")
            process = subprocess.Popen(["openroad", "-exit", "-no_init", SCRIPT], cwd=ROOT, env=env,
                                       stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, log, log_path, time.time())
            say("%s: started at %s with %d threads, log %s" % (name, corner.upper(), threads, log_path))
        time.sleep(5)
        for name in list(running):
            process, log, log_path, start = running[name]
            if process.poll() is None and time.time() - start < SESSION_TIMEOUT:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                say("%s: timed out after %d s" % (name, SESSION_TIMEOUT))
                codes[name] = None
            else:
                codes[name] = process.returncode
            log.close()
            del running[name]
            with open(log_path) as text:
                for line in text:
                    if line.startswith("clock_tree:") or line.startswith("Error") or "[ERROR" in line:
                        print("  " + line.rstrip(), flush=True)
            say("%s: exit status %s after %d s" % (name, codes[name], time.time() - start))
    return codes


def read_corner(folder, corner):
    path = os.path.join(folder, "clock_tree_%s.json" % corner)
    if not os.path.exists(path):
        return None
    with open(path) as text:
        return json.load(text)


def figure(row, key):
    return "%.1f" % row[key] if row.get("count") else "-"


def write_summary(results):
    lines = ["Clock insertion delay and skew, mode func", ""]
    lines.append("Propagated arrival of the rising edge at every sink clock pin, with extracted parasitics and the")
    lines.append("SDC derates, late side. Per-corner reports give the early side and the latest sink of each group.")
    lines.append("No skew limit is applied to these groups. Sign-off checks only its own skew between port registers.")
    lines.append("")
    header = "%-6s %-5s %-9s %6s %8s %8s %8s %8s" % ("Corner", "Clock", "Group", "Sinks", "Min ps", "Mean ps",
                                                   "Max ps", "Skew ps")
    lines.append(header)
    for corner in CORNERS:
        data = results.get(corner)
        if data is None:
            lines.append("%-6s no result" % corner.upper())
            continue
        for clock in CLOCKS:
            for group in GROUPS:
                row = data["clocks"][clock][group]["late"]
                lines.append("%-6s %-5s %-9s %6d %8s %8s %8s %8s" % (
                    corner.upper(), clock, group, row["count"], figure(row, "min_ps"), figure(row, "mean_ps"),
                    figure(row, "max_ps"), figure(row, "skew_ps")))
    lines.append("")
    lines.append("Offset of the mean aclk insertion delay over the mean clk insertion delay at the registers:")
    for corner in CORNERS:
        data = results.get(corner)
        offset = data.get("offset_aclk_minus_clk_ps", {}) if data else {}
        if "late" in offset and "early" in offset:
            lines.append("  %s %.1f ps late, %.1f ps early" % (corner.upper(), offset["late"], offset["early"]))
        else:
            lines.append("  %s not measured" % corner.upper())
    lines.append("")
    lines.append("Worst register-to-register slack between the clocks (setup, hold):")
    for corner in CORNERS:
        data = results.get(corner)
        slack = data.get("crossing_slack_ps", {}) if data else {}
        keys = ["clk_aclk_setup", "clk_aclk_hold", "aclk_clk_setup", "aclk_clk_hold"]
        if all(key in slack for key in keys):
            lines.append("  %s clk to aclk %.1f, %.1f ps; aclk to clk %.1f, %.1f ps" % (
                corner.upper(), *[slack[key] for key in keys]))
        else:
            lines.append("  %s not measured" % corner.upper())
    return lines


def cut_clock_pin(kind, database, copy, note):
    """Disconnect the clock pin of the first SRAM or register by name and write a copy (under openroad -python)."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    prefixes = ("fakeram",) if kind == "sram" else ("DFF", "SDF")
    candidates = sorted((inst.getName(), inst) for inst in block.getInsts()
                        if inst.getMaster().getName().startswith(prefixes))
    if not candidates:
        raise SystemExit("clock_tree: no %s instance in %s" % (kind, database))
    name, inst = candidates[0]
    clock_terms = [term for term in inst.getITerms() if term.getMTerm().getSigType() == "CLOCK"]
    if not clock_terms:
        clock_terms = [term for term in inst.getITerms() if term.getMTerm().getName().lower() == "clk"]
    if len(clock_terms) != 1:
        raise SystemExit("clock_tree: %s has %d clock pins" % (name, len(clock_terms)))
    term = clock_terms[0]
    net = term.getNet()
    if net is None:
        raise SystemExit("clock_tree: %s clock pin is already unconnected" % name)
    pin = "%s/%s" % (name, term.getMTerm().getName())
    term.disconnect()
    odb.write_db(db, copy)
    with open(note, "w") as text:
        json.dump({"kind": kind, "pin": pin, "net": net.getName()}, text)
    print("clock_tree: %s clock pin %s cut from net %s, written to %s" % (kind, pin, net.getName(), copy), flush=True)


def self_test(args, database, parasitics):
    failures = []
    os.makedirs(args.out, exist_ok=True)

    # cut one SRAM and one register clock pin in copies
    cuts = {}
    for kind in ("sram", "register"):
        copy = os.path.join(args.out, "%s_cut.odb" % kind)
        note = os.path.join(args.out, "%s_cut.json" % kind)
        for stale in (copy, note):
            if os.path.exists(stale):
                os.remove(stale)
        say("%s: writing a copy with one clock pin cut" % kind)
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--cut", kind, "--database",
                   database, "--copy", copy, "--note", note]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SESSION_TIMEOUT)
        for line in result.stdout.splitlines():
            if line.startswith("clock_tree:") or "Error" in line:
                print("  " + line, flush=True)
        if result.returncode != 0 or not os.path.exists(copy) or not os.path.exists(note):
            failures.append("%s: the cut copy was not written (exit status %d)" % (kind, result.returncode))
            continue
        with open(note) as text:
            cuts[kind] = json.load(text)
        cuts[kind]["copy"] = copy
    if failures:
        finish(failures)

    # check each copy at SS and expect exactly the cut pin to be named
    jobs = [(kind, "ss", os.path.join(args.out, kind)) for kind in cuts]
    codes = run_sessions(jobs, {kind: cuts[kind]["copy"] for kind in cuts}, parasitics, args.jobs)
    for kind, corner, folder in jobs:
        pin = cuts[kind]["pin"]
        data = read_corner(folder, corner)
        if data is None:
            failures.append("%s: the check wrote no result (exit status %s)" % (kind, codes[kind]))
            continue
        expected = "%s sink %s %s" % (kind, pin.replace("\\", ""), REACH_MESSAGE)
        found = [failure.replace("\\", "") for failure in data["failures"]]
        if codes[kind] == 1 and found == [expected]:
            say("%s: rejected as expected: %s" % (kind, expected))
        else:
            failures.append("%s: expected exit status 1 and only '%s', got status %s and %s" % (
                kind, expected, codes[kind], found or "no failures"))
    finish(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--database", default=None)
    parser.add_argument("--parasitics", default=None)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cut", choices=("sram", "register"))
    parser.add_argument("--copy")
    parser.add_argument("--note")
    args = parser.parse_args()

    flow_build = os.environ.get("FLOW_BUILD", "build/flow")
    database = args.database or os.path.join(flow_build, "9_final.odb")
    parasitics = args.parasitics or os.path.join(flow_build, "9_final.spef")
    if args.cut:
        cut_clock_pin(args.cut, database, args.copy, args.note)
        return

    # check the inputs
    os.chdir(ROOT)
    missing = [name for name in ("FUNC_SDC", "RC_TCL", "SS_LIBS", "TT_LIBS", "FF_LIBS") if not os.environ.get(name)]
    if missing:
        finish(["%s not set: run this from make" % ", ".join(missing)])
    absent = [path for path in (database, parasitics, SCRIPT) if not os.path.exists(path)]
    if absent:
        finish(["%s not found" % ", ".join(absent)])
    if args.self_test:
        self_test(args, database, parasitics)

    # measure every corner
    os.makedirs(args.out, exist_ok=True)
    for corner in CORNERS:
        for stale in ("clock_tree_%s.json" % corner, "clock_tree_%s.rpt" % corner):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
    jobs = [(corner, corner, args.out) for corner in CORNERS]
    codes = run_sessions(jobs, {corner: database for corner in CORNERS}, parasitics, args.jobs)

    # collect the corners
    failures = []
    results = {}
    for corner in CORNERS:
        data = read_corner(args.out, corner)
        if data is None:
            failures.append("%s: no result (exit status %s)" % (corner.upper(), codes[corner]))
            continue
        results[corner] = data
        failures.extend("%s: %s" % (corner.upper(), failure) for failure in data["failures"])
        if codes[corner] != 0 and not data["failures"]:
            failures.append("%s: exit status %s with no failure listed" % (corner.upper(), codes[corner]))

    # write the summary
    lines = write_summary(results)
    lines.append("")
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("Result: %s" % ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "clock_tree.rpt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    summary = {
        "mode": "func",
        "database": database,
        "parasitics": parasitics,
        "method": "propagated arrival of the rising clock edge at each sink clock pin, read with the OpenSTA "
                  "path iterator; early and late with the SDC derates; the SDC driving cell at the port included",
        "skew_limit": None,
        "corners": results,
        "failures": failures,
        "result": "FAIL" if failures else "PASS",
    }
    with open(os.path.join(args.out, "clock_tree.json"), "w") as text:
        json.dump(summary, text, indent=2)
        text.write("\n")
    for line in lines[5:]:
        if line and not line.startswith(("FAIL", "Result")):
            print("  " + line, flush=True)
    say("summary written to %s and clock_tree.json" % os.path.join(args.out, "clock_tree.rpt"))
    finish(failures)

if __name__ == "__main__":
    main()
