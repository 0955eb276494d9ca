#!/usr/bin/env python3
# Timing model and hand-off SDC check

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "check_timing_views"
ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "check_timing_views.tcl"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
GROUPS = ("in_predictor", "in_coder", "in_register", "in_control",
          "out_predictor", "out_coder", "out_register", "out_control", "port_to_port")

# Every comparison must agree within 5 ps. Without port drivers a model written from fresh
# parasitics matched the block to under 1 ps on every output group at SS, which is the NLDM
# interpolation along its load axis, and the hand-off netlist and SPEF gave sign-off's slack on
# every endpoint to within 0.1 ps. The faults are larger: a port driver counted into the model
# moves every clock-to-output arc by its delay and slew effect (10 to 16 ps at SS), a budget typed
# wrong is off by tens of ps, a model without its minimum clock-to-output arcs is optimistic on
# output hold by tens of ps, and a fast model written with the slow libraries loaded has the slow
# clock-to-output, hundreds of ps late.
TOLERANCE_PS = 5.0

# Run two sessions at a time with two threads each, to stay within four threads
SESSION_THREADS = 2


def say(message):
    print(f"{NAME}: {message}", flush=True)


class CheckError(Exception):
    pass


# Liberty and netlist ports

def liberty_ports(path):
    """Cell-level pins and buses of a one-cell Liberty model, as {name: (direction, msb, lsb)}."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not start or not end:
            raise CheckError(f"{path}: bus type {match.group(1)} has no bit range")
        widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    ports = {}
    stack = []
    for line in text.splitlines():
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header:
            stack.append((header.group(1), header.group(2)))
        kinds = [kind for kind, _ in stack]
        if len(stack) == 3 and kinds[:2] == ["library", "cell"] and kinds[2] in ("pin", "bus"):
            kind, name = stack[2]
            entry = ports.setdefault(name, {"kind": kind})
            attribute = re.match(r"\s*(direction|bus_type)\s*:\s*\"?(\w+)\"?\s*;", line)
            if attribute:
                entry[attribute.group(1)] = attribute.group(2)
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")
    found = {}
    for name, entry in ports.items():
        if "direction" not in entry:
            raise CheckError(f"{path}: port {name} has no direction")
        if entry["kind"] == "bus":
            if entry.get("bus_type") not in widths:
                raise CheckError(f"{path}: bus {name} has no known bus_type")
            found[name] = (entry["direction"], *widths[entry["bus_type"]])
        else:
            found[name] = (entry["direction"], None, None)
    if not found:
        raise CheckError(f"{path}: no cell-level ports found")
    return found


def netlist_ports(path, module):
    """Port declarations of the netlist's module, as {name: (direction, msb, lsb)}."""
    found = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                found[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            elif found and re.match(r"\s*(wire\b|[A-Za-z]\w*\s+[\\\w])", line):
                break
    if not found:
        raise CheckError(f"{path}: no ports of module {module}")
    return found


def write_wrapper(model_ports, path):
    names = sorted(model_ports)
    lines = [f"module intra_trial_wrapper ({', '.join(names)});"]
    for name in names:
        direction, msb, lsb = model_ports[name]
        bits = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  intra_trial u_block ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# SDC text

def sdc_commands(path):
    """The SDC's commands with continuation lines joined, as (first line number, text)."""
    commands = []
    pending = ""
    first = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((first, pending + line))
        pending = ""
    if pending:
        raise CheckError(f"{path}: ends inside a continued line")
    return commands


def standalone_problems(path):
    """Reasons why an SDC would need something of this flow or machine."""
    problems = []
    for number, command in sdc_commands(path):
        code = command.split("#", 1)[0] if command.lstrip().startswith("#") else command
        if re.match(r"\s*source\b", code):
            problems.append(f"line {number} sources a file")
        if re.search(r"\$::|::env|\bglobal\b", code):
            problems.append(f"line {number} reads a global variable")
        if re.search(r"(^|[\s\"{])/(opt|work|var|tmp|home)/", code):
            problems.append(f"line {number} names a path of this machine")
        if "-reference_pin" in code:
            problems.append(f"line {number} counts a budget from a pin inside the block")
    return problems


def nominal_copy(path, out):
    """A copy of the SDC without set_driving_cell and set_timing_derate, as (drivers, derates) removed.

    The model's arcs are tables of output load alone, so the slew that a driver puts on the block's
    first buffer is lost in them (7 ps on the clock port at SS with BUFx2_ASAP7_75t_R). The arcs are
    also nominal, because write_timing_model sets the derates aside while it writes. Derates given to
    the model would reach its clock-to-output arcs as cell delays but never its setup and hold arcs,
    which are checks, so the model's input checks would read 25 to 35 ps optimistic at SS against the
    derated block. Part A therefore times model and block with ideal ports and nominal delays on both
    sides. The models carry no on-chip variation of their own, and a chip that derates them derates
    their clock-to-output arcs but not their input checks."""
    kept = []
    drivers = 0
    derates = 0
    for _, command in sdc_commands(path):
        if re.match(r"\s*set_driving_cell\b", command):
            drivers += 1
            continue
        if re.match(r"\s*set_timing_derate\b", command):
            derates += 1
            continue
        kept.append(command)
    Path(out).write_text("\n".join(kept) + "\n")
    return drivers, derates


def shorten_budget(path, out, shortfall):
    """A copy of the SDC in which the first -max input delay on res_ ports is short by shortfall ps."""
    commands = sdc_commands(path)
    for index, (number, command) in enumerate(commands):
        if not re.match(r"\s*set_input_delay\b", command) or "res_" not in command:
            continue
        match = re.search(r"(-max\b.*?)(?<![\w.-])(-?\d+(?:\.\d+)?)(?![\w.])", command)
        if "-max" not in command or not match:
            continue
        value = float(match.group(2))
        edited = command[:match.start(2)] + f"{value - shortfall:.3f}" + command[match.end(2):]
        commands[index] = (number, edited)
        Path(out).write_text("\n".join(text for _, text in commands) + "\n")
        return number, value, value - shortfall
    raise CheckError(f"{path}: no set_input_delay -max on res_ ports to edit")


# Sessions

def corner_libraries(corner, macro_dir, flop_dir):
    """The kit's libraries of one corner, with sign-off's SRAM views in place of the kit's and the
    flop views whose ICG cells pass the clock with scan_en high in place of the kit's SEQ views."""
    variable = f"{corner.upper()}_LIBS"
    listed = os.environ.get(variable, "").split()
    if not listed:
        raise CheckError(f"${variable} is empty; run through make so that flow/Makefile.flow exports it")
    macros = sorted(Path(macro_dir).glob("*.lib"))
    if not macros:
        raise CheckError(f"no SRAM views in {macro_dir}")
    macro_names = {path.name for path in macros}
    libraries = [entry for entry in listed if Path(entry).name not in macro_names]
    if len(listed) - len(libraries) != len(macro_names):
        raise CheckError(f"${variable} does not list exactly the SRAM views of {macro_dir}")
    flops = [index for index, entry in enumerate(libraries) if "_SEQ_" in Path(entry).name]
    if not flops:
        raise CheckError(f"${variable} lists no SEQ views")
    for index in flops:
        libraries[index] = str(Path(flop_dir) / Path(libraries[index]).name)
    for entry in libraries:
        if not Path(entry).is_file():
            raise CheckError(f"library {entry} not found")
    return libraries + [str(path) for path in macros]


def run_session(name, tool, environment, work, timeout):
    report = work / f"{name}.tsv"
    log = work / f"{name}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, **environment, VIEWS_REPORT=str(report))
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", str(SESSION_THREADS), str(SESSION_SCRIPT)]
    started = time.time()
    say(f"{name}: started")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{name}: {tool} exited with status {result.returncode}, see {log}")
    errors = [line for line in log.read_text().splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if errors:
        raise CheckError(f"{name}: {errors[0]} (see {log})")

    # Allow black boxes only for cells without signal pins, which carry no timing
    missing = set(re.findall(r"module (\S+) not found", log.read_text()))
    unknown = sorted(cell for cell in missing if not re.match(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$", cell))
    if unknown:
        raise CheckError(f"{name}: no timing view for {', '.join(unknown[:5])} (see {log})")
    say(f"{name}: finished in {time.time() - started:.0f} s")
    if tool == "openroad":
        return None
    return read_report(report, name)


def read_report(path, name):
    if not path.is_file():
        raise CheckError(f"{name}: no report written")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["done"]:
        raise CheckError(f"{name}: report {path} is incomplete")
    parsed = {"port": {}, "group": {}, "worst": {}, "clock": {}, "end": {"setup": {}, "hold": {}}}
    for row in rows[:-1]:
        kind = row[0]
        if kind == "port" and len(row) == 4:
            parsed["port"][row[1]] = (row[2], row[3])
        elif kind == "group" and len(row) in (4, 6):
            value = None if row[3] == "none" else float(row[3])
            parsed["group"][(row[1], row[2])] = (value, *row[4:])
        elif kind == "worst" and len(row) == 3:
            parsed["worst"][row[1]] = float(row[2])
        elif kind == "clock" and len(row) == 4:
            parsed["clock"][row[1]] = (float(row[2]), row[3])
        elif kind == "end" and len(row) == 6 and row[1] in ("setup", "hold"):
            add_endpoint(parsed["end"][row[1]], row[4], float(row[3]), row[5], row[2])
        else:
            raise CheckError(f"{name}: unparsed line in {path}: {row}")
    return parsed


def add_endpoint(table, endpoint, slack, startpoint, role):
    if endpoint not in table or slack < table[endpoint][0]:
        table[endpoint] = (slack, startpoint, role)


def signoff_endpoints(tsv, side):
    """Sign-off's endpoint list: {endpoint: (slack ps, startpoint, role)}."""
    table = {}
    with open(tsv) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise CheckError(f"{tsv}: unparsed slack line {fields}")
            add_endpoint(table, fields[5], float(fields[4]) * 1000.0, fields[6], fields[2])
    if not table:
        raise CheckError(f"{tsv}: no {side} slack lines")
    return table


# Comparisons

def verdict_of(difference):
    return "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"


def compare_groups(label, model, block, checks=("setup", "hold")):
    """Part A rows of (group, check, model, block, difference, verdict) and the failures."""
    rows = []
    failures = []
    for check in checks:
        for group in GROUPS:
            if (group, check) not in model["group"] or (group, check) not in block["group"]:
                failures.append(f"{label}: {group} {check} missing from a report")
                continue
            left = model["group"][(group, check)][0]
            right = block["group"][(group, check)][0]
            if left is None and right is None:
                rows.append((group, check, None, None, None, "no paths"))
                continue
            if left is None or right is None:
                rows.append((group, check, left, right, None, "FAIL"))
                failures.append(f"{label}: {group} {check} is timed on one side only")
                continue
            difference = left - right
            rows.append((group, check, left, right, difference, verdict_of(difference)))
            if verdict_of(difference) != "ok":
                failures.append(f"{label}: {group} {check} differs by {difference:+.1f} ps")
    return rows, failures


def attribute(endpoints, port_map):
    """Worst slack of each port group from an endpoint list: an output endpoint by its port, any
    other endpoint by the start of its own worst path, as sign-off's list gives them."""
    worst = {}
    for endpoint, (slack, startpoint, role) in endpoints.items():
        if endpoint in port_map:
            group = port_map[endpoint][1]
        elif startpoint in port_map:
            group = port_map[startpoint][1]
        else:
            continue
        if slack < worst.get(group, (float("inf"),))[0]:
            worst[group] = (slack, endpoint, startpoint)
    return worst


def compare_signoff(mode, corner, block, report, timing):
    """Part B rows and failures at one corner: the corner's hand-off SDC on the hand-off netlist and
    SPEF against sign-off's setup and hold there."""
    figures = report.get("figures", {})
    rows = []
    failures = []
    outliers = {}
    corner = corner.upper()
    for check, side in (("setup", "max"), ("hold", "min")):
        label = f"{check} {corner}"
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise CheckError(f"sign-off report has no figure {key}")
        theirs_worst = float(figures[key]) * 1000.0
        if check not in block["worst"]:
            raise CheckError(f"{mode} {corner}: the block report has no worst {check} slack")
        difference = block["worst"][check] - theirs_worst
        rows.append(("whole block", label, block["worst"][check], theirs_worst, difference, verdict_of(difference)))
        if verdict_of(difference) != "ok":
            failures.append(f"{mode}: worst {check} at {corner} differs from sign-off's {key} by {difference:+.1f} ps")

        tsv = Path(timing) / mode / corner / "sta.tsv"
        if not tsv.is_file():
            raise CheckError(f"sign-off endpoint list {tsv} not found")
        theirs = signoff_endpoints(tsv, side)
        ours = block["end"][check]
        if not ours:
            raise CheckError(f"{mode} {corner}: the block report lists no {check} endpoints")

        ours_groups = attribute(ours, block["port"])
        theirs_groups = attribute(theirs, block["port"])
        for group in GROUPS[:-1]:
            left = ours_groups.get(group, (None,))[0]
            right = theirs_groups.get(group, (None,))[0]
            if left is None and right is None:
                rows.append((group, label, None, None, None, "no paths"))
                continue
            if left is None or right is None:
                rows.append((group, label, left, right, None, "FAIL"))
                failures.append(f"{mode}: {group} {check} at {corner} is timed on one side only")
                continue
            difference = left - right
            rows.append((group, label, left, right, difference, verdict_of(difference)))
            if verdict_of(difference) != "ok":
                failures.append(f"{mode}: {group} {check} at {corner} differs from sign-off by {difference:+.1f} ps")

        only_ours = sorted(set(ours) - set(theirs))
        only_theirs = sorted(set(theirs) - set(ours))
        common = sorted(set(ours) & set(theirs))
        over = [(ours[end][0] - theirs[end][0], end) for end in common
                if abs(ours[end][0] - theirs[end][0]) > TOLERANCE_PS]
        outliers[check] = [(difference, end, ours[end][1]) for difference, end in over]
        largest = max(((abs(ours[end][0] - theirs[end][0]), end) for end in common), default=(0.0, "-"))
        say(f"{mode} {label}: {len(common)} endpoints in both lists, largest difference "
            f"{largest[0]:.1f} ps at {largest[1]}, {len(over)} over the tolerance")
        rows.append((f"endpoints ({len(common)})", label, None, None, largest[0],
                     "ok" if not over and not only_ours and not only_theirs else "FAIL"))
        if only_ours or only_theirs:
            failures.append(f"{mode}: {check} at {corner}: {len(only_ours)} endpoints only in the hand-off timing "
                            f"(first {only_ours[:3]}), {len(only_theirs)} only in sign-off's (first {only_theirs[:3]})")
        if over:
            over.sort(key=lambda item: -abs(item[0]))
            shown = ", ".join(f"{end} {difference:+.1f}" for difference, end in over[:3])
            failures.append(f"{mode}: {check} at {corner}: {len(over)} endpoints differ from sign-off "
                            f"by more than the tolerance ({shown})")
    return rows, failures, outliers


def format_rows(title, left_name, right_name, rows):
    lines = [title, f"  {'group':<18} {'check':<8} {left_name:>10} {right_name:>10} {'diff':>8}  verdict"]
    for group, check, left, right, difference, verdict in rows:
        show = lambda value: "" if value is None else f"{value:.1f}"
        diff = "" if difference is None else f"{difference:+.1f}"
        lines.append(f"  {group:<18} {check:<8} {show(left):>10} {show(right):>10} {diff:>8}  {verdict}")
    return lines


# Views and jobs

class Views:
    def __init__(self, args):
        self.views = Path(args.views)
        self.netlist = self.views / "intra_trial.v"
        self.spef = self.views / "intra_trial.spef"
        self.signoff = Path(args.signoff)
        self.macros = Path(args.macros)
        self.work = Path(args.work)
        self.timeout = args.timeout

    def sdc(self, mode, corner):
        return self.views / f"intra_trial_{mode}_{corner}.sdc"

    def model(self, mode, corner):
        return self.views / f"intra_trial_{mode}_{corner}.lib"

    def signoff_list(self, mode, corner):
        return self.signoff / "timing" / mode / corner.upper() / "sta.tsv"

    def require(self, paths):
        missing = [str(path) for path in paths if not Path(path).is_file()]
        if missing:
            raise CheckError("missing: " + ", ".join(missing))

    def libraries(self, corner):
        return " ".join(corner_libraries(corner, self.macros, self.work))

    def block_job(self, corner, sdc, endpoints=""):
        return ("sta", dict(VIEWS_SIDE="block", VIEWS_LIBS=self.libraries(corner), VIEWS_NETLIST=str(self.netlist),
                            VIEWS_SPEF=str(self.spef), VIEWS_SDC=str(sdc), VIEWS_ENDPOINTS=endpoints))

    def model_job(self, corner, model, wrapper, sdc):
        return ("sta", dict(VIEWS_SIDE="model", VIEWS_LIBS=self.libraries(corner), VIEWS_MODEL=str(model),
                            VIEWS_WRAPPER=str(wrapper), VIEWS_SDC=str(sdc)))

    def wrapper(self, models, path):
        """Write the wrapper after holding every model's ports to the netlist's."""
        netlist = netlist_ports(self.netlist, "intra_trial")
        reference = None
        for model in models:
            ports = liberty_ports(model)
            signals = {name: entry for name, entry in ports.items() if name not in ("VDD", "VSS")}
            if signals != netlist:
                differ = sorted(set(signals.items()) ^ set(netlist.items()))
                raise CheckError(f"{model}: ports differ from the netlist's: {differ[:6]}")
            if reference is not None and ports != reference:
                raise CheckError(f"{model}: ports differ from {models[0]}")
            reference = ports
        write_wrapper(reference, path)


def run_jobs(jobs, work, timeout):
    """Run the sessions two at a time. Every session runs even after another has failed."""
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {pool.submit(run_session, name, tool, environment, work, timeout): name
                   for name, (tool, environment) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                errors.append(str(error))
    return results, errors


def part_a_sdc(views, mode, corner, out):
    path = out / f"{mode}_{corner}_nominal.sdc"
    drivers, derates = nominal_copy(views.sdc(mode, corner), path)
    if not derates:
        raise CheckError(f"{views.sdc(mode, corner)}: no set_timing_derate found to take out for part A")
    say(f"{mode} {corner}: part A reads {path.name}, the hand-off SDC less {drivers} set_driving_cell "
        f"and {derates} set_timing_derate commands")
    return path


# Check of the delivered views

def check(args):
    views = Views(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    needed = [views.netlist, views.spef, views.signoff / "report.json"]
    for mode in args.modes:
        needed += [views.sdc(mode, corner) for corner in CORNERS] + [views.model(mode, corner) for corner in CORNERS]
        needed += [views.signoff_list(mode, corner) for corner in CORNERS]
    views.require(needed)
    report = json.loads((views.signoff / "report.json").read_text())

    failures = []
    for mode in args.modes:
        for corner in CORNERS:
            problems = standalone_problems(views.sdc(mode, corner))
            failures += [f"{views.sdc(mode, corner).name}: {problem}" for problem in problems]
            say(f"{mode} {corner}: hand-off SDC stands alone: {'yes' if not problems else 'no'}")

    jobs = {}
    for mode in args.modes:
        wrapper = out / f"{mode}_wrapper.v"
        views.wrapper([views.model(mode, corner) for corner in CORNERS], wrapper)
        say(f"{mode}: the models' ports match the netlist's")
        for corner in CORNERS:
            nominal = part_a_sdc(views, mode, corner, out)
            jobs[f"{mode}_{corner}_model"] = views.model_job(corner, views.model(mode, corner), wrapper, nominal)
            jobs[f"{mode}_{corner}_block"] = views.block_job(corner, nominal)
            jobs[f"{mode}_{corner}_handoff"] = views.block_job(corner, views.sdc(mode, corner), "setup hold")
    results, errors = run_jobs(jobs, out, views.timeout)
    failures += errors

    lines = []
    for mode in args.modes:
        for corner in CORNERS:
            model = results.get(f"{mode}_{corner}_model")
            block = results.get(f"{mode}_{corner}_block")
            if model is None or block is None:
                failures.append(f"{mode} {corner}: part A not compared, a session failed")
            else:
                rows, found = compare_groups(f"{mode} {corner}", model, block)
                failures += found
                lines += format_rows(f"Part A, {mode} at {corner.upper()}: model against block, nominal (slack, ps)",
                                     "model", "block", rows)
        for corner in CORNERS:
            handoff = results.get(f"{mode}_{corner}_handoff")
            if handoff is None:
                failures.append(f"{mode} {corner}: part B not compared, a session failed")
                continue
            rows, found, _ = compare_signoff(mode, corner, handoff, report, views.signoff / "timing")
            failures += found
            lines += format_rows(f"Part B, {mode} at {corner.upper()}: hand-off SDC against sign-off (slack, ps)",
                                 "hand-off", "sign-off", rows)
    lines += ["", "Part A times model and block with nominal delays and ideal ports, so the on-chip variation "
              "derates and the port drivers are not compared there. Part B times the block with both, as "
              "sign-off does."]
    return lines, failures


# Self-test on faulty views

SHORTFALL_PS = 30.0


def late_outputs(rows, check):
    return {group: difference for group, kind, _, _, difference, _ in rows
            if kind == check and group.startswith("out_") and difference is not None}


def self_test(args):
    views = Views(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    database = Path(args.database)
    max_only = views.work / "intra_trial_func_ss_max.lib"
    views.require([views.netlist, views.spef, views.sdc("func", "ss"), views.sdc("func", "ff"), max_only, database,
                   Path(args.flow_sdc), views.signoff / "report.json", views.signoff_list("func", "ss")])
    report = json.loads((views.signoff / "report.json").read_text())

    # Write the faulty views
    driver_model = out / "intra_trial_func_ss_driver.lib"
    two_corner_model = out / "intra_trial_func_ff_two_corners.lib"
    writer = dict(VIEWS_SIDE="writer", VIEWS_DATABASE=str(database), VIEWS_SPEF=str(views.spef),
                  VIEWS_SDC=str(args.flow_sdc), VIEWS_WORK=str(views.work))
    jobs = {"write_driver_model": ("openroad", dict(writer, VIEWS_FAULT="driver", VIEWS_MODEL=str(driver_model))),
            "write_two_corner_model": ("openroad", dict(writer, VIEWS_FAULT="two_corners",
                                                        VIEWS_MODEL=str(two_corner_model)))}
    _, errors = run_jobs(jobs, out, views.timeout)
    if errors:
        raise CheckError("; ".join(errors))
    short_sdc = out / "intra_trial_func_ss_short_budget.sdc"
    line, before, after = shorten_budget(views.sdc("func", "ss"), short_sdc, SHORTFALL_PS)
    say(f"short budget: line {line} of {views.sdc('func', 'ss').name}, -max {before:.3f} written as {after:.3f}")

    # Time them
    nominal_ss = part_a_sdc(views, "func", "ss", out)
    nominal_ff = part_a_sdc(views, "func", "ff", out)
    views.wrapper([driver_model, two_corner_model, max_only], out / "func_wrapper.v")
    jobs = {"driver_ss_model": views.model_job("ss", driver_model, out / "func_wrapper.v", nominal_ss),
            "max_only_ss_model": views.model_job("ss", max_only, out / "func_wrapper.v", nominal_ss),
            "func_ss_block": views.block_job("ss", nominal_ss),
            "two_corners_ff_model": views.model_job("ff", two_corner_model, out / "func_wrapper.v", nominal_ff),
            "func_ff_block": views.block_job("ff", nominal_ff),
            "short_ss_handoff": views.block_job("ss", short_sdc, "setup hold")}
    results, errors = run_jobs(jobs, out, views.timeout)
    if errors:
        raise CheckError("; ".join(errors))

    lines = []
    failures = []
    outputs = [group for group in GROUPS if group.startswith("out_")]

    # Expect every clocked output late in the driver model by more than the tolerance
    rows, found = compare_groups("driver model, func ss", results["driver_ss_model"], results["func_ss_block"])
    lines += format_rows("Faulty model with the port driver counted in, func at SS (slack, ps)", "model", "block", rows)
    late = late_outputs(rows, "setup")
    if found and len(late) == len(outputs) and all(value < -TOLERANCE_PS for value in late.values()):
        say(f"driver model: rejected as expected, clock-to-output late by {-max(late.values()):.1f} "
            f"to {-min(late.values()):.1f} ps")
    else:
        failures.append(f"driver model: not rejected for its clock-to-output ({late})")

    # Expect output hold optimistic in a model with the maximum clock-to-output alone
    rows, found = compare_groups("max-only model, func ss", results["max_only_ss_model"], results["func_ss_block"])
    lines += format_rows("Model without its minimum clock-to-output arcs, func at SS (slack, ps)", "model", "block", rows)
    optimistic = late_outputs(rows, "hold")
    if found and len(optimistic) == len(outputs) and all(value > TOLERANCE_PS for value in optimistic.values()):
        say(f"max-only model: rejected as expected, output hold optimistic by {min(optimistic.values()):.1f} "
            f"to {max(optimistic.values()):.1f} ps")
    else:
        failures.append(f"max-only model: not rejected for its output hold ({optimistic})")

    # Expect the slow clock-to-output in the fast model, hundreds of ps late
    rows, found = compare_groups("two-corner model, func ff", results["two_corners_ff_model"], results["func_ff_block"])
    lines += format_rows("Faulty fast model written with SS and FF loaded, func at FF (slack, ps)", "model", "block", rows)
    late = late_outputs(rows, "setup")
    if found and len(late) == len(outputs) and all(value < -100.0 for value in late.values()):
        say(f"two-corner model: rejected as expected, clock-to-output late by {-max(late.values()):.1f} "
            f"to {-min(late.values()):.1f} ps")
    else:
        failures.append(f"two-corner model: not rejected for a slow clock-to-output ({late})")

    # Expect endpoints behind res_ ports to show the short budget against sign-off
    rows, found, outliers = compare_signoff("func", "ss", results["short_ss_handoff"], report,
                                            views.signoff / "timing")
    lines += format_rows(f"Hand-off SDC at SS with one budget {SHORTFALL_PS:.0f} ps short, func (slack, ps)",
                         "hand-off", "sign-off", rows)
    behind = [(difference, end) for difference, end, start in outliers.get("setup", []) if start.startswith("res_")]
    if found and behind and all(difference > TOLERANCE_PS for difference, _ in behind):
        say(f"short budget: rejected as expected, {len(behind)} endpoints behind res_ ports "
            f"{min(behind)[0]:+.1f} to {max(behind)[0]:+.1f} ps against sign-off")
    else:
        failures.append(f"short budget: not rejected for the res_ endpoints ({len(behind)} over the tolerance)")
    lines += ["", "The faulty models are written for func mode only, at the corner where their fault is judged."]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views against the block and sign-off")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--macros", default="build/kit/macro_libs", help="sign-off's SRAM views")
    parser.add_argument("--work", default="build/flow/views/work",
                        help="the view stages' flop views without the ICG condition, and models before their minimum arcs")
    parser.add_argument("--database", default="build/flow/9_final.odb", help="source of the faulty models")
    parser.add_argument("--flow-sdc", default="constraints/func.sdc", help="source of the faulty models")
    parser.add_argument("--out", default="build/checks/views_timing")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--self-test", action="store_true", help="expect each faulty view to be rejected")
    args = parser.parse_args()

    say(f"tolerance {TOLERANCE_PS:.0f} ps")
    try:
        lines, failures = self_test(args) if args.self_test else check(args)
    except CheckError as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    summary = Path(args.out) / "summary.txt"
    passed = "PASS, every faulty view rejected" if args.self_test else "PASS"
    verdicts = [f"FAIL {failure}" for failure in failures] or [passed]
    header = [f"Generated by scripts/check_timing_views.py{' --self-test' if args.self_test else ''}, "
              f"tolerance {TOLERANCE_PS:.0f} ps", ""]
    summary.write_text("\n".join(header + lines + [""] + verdicts) + "\n")
    for line in lines:
        print(line)
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"summary in {summary}")
    say("FAIL" if failures else passed)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
