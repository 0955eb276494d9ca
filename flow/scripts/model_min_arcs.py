#!/usr/bin/env python3
"""Minimum clock-to-output arcs for a timing model"""

import argparse
import re
import sys
from pathlib import Path

NAME = "model_min_arcs"
EDGE_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}
TABLES = {"rise": "cell_rise", "fall": "cell_fall"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def say(message):
    print(f"{NAME}: {message}", flush=True)


class ModelError(Exception):
    pass


def read_arrivals(path):
    """{(output, clock port, timing type): {output edge: (load, max, min)}} from the session's table"""
    arrivals = {}
    from_inputs = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "port_to_port" and len(fields) == 2:
            from_inputs = int(fields[1])
            continue
        if len(fields) != 7:
            raise ModelError(f"{path} line {number}: unparsed: {line}")
        output, clock, clock_edge, output_edge, load, late, early = fields
        if clock_edge not in EDGE_TYPES or output_edge not in TABLES:
            raise ModelError(f"{path} line {number}: unknown edge in: {line}")
        load, late, early = float(load), float(late), float(early)
        if early > late + 1e-3:
            raise ModelError(f"{path} line {number}: minimum arrival {early} after maximum {late} at {output}")
        key = (output, clock, EDGE_TYPES[clock_edge])
        if output_edge in arrivals.get(key, {}):
            raise ModelError(f"{path} line {number}: {output} {output_edge} from {clock} listed twice")
        arrivals.setdefault(key, {})[output_edge] = (load, late, early)
    if not arrivals:
        raise ModelError(f"{path}: no arrivals")
    return arrivals, from_inputs


def groups(lines):
    """Yield (start, end, path) for every group, path being [(kind, argument), ...] down to it"""
    stack = []
    for index, line in enumerate(lines):
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if header:
            stack.append((header.group(1), header.group(2), index))
            continue
        if "{" in line:
            raise ModelError(f"line {index + 1}: unexpected group opening: {line.strip()}")
        for _ in range(line.count("}")):
            if not stack:
                raise ModelError(f"line {index + 1}: unbalanced braces")
            kind, argument, start = stack.pop()
            yield start, index, [(entry[0], entry[1]) for entry in stack] + [(kind, argument)]
    if stack:
        raise ModelError("unbalanced braces at the end")


def attribute(lines, name):
    for line in lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def table_at(lines, load):
    """Linear interpolation of a one-dimensional table along its load index"""
    text = " ".join(lines)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', text)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', text)
    if not index or not values:
        return None
    axis = [float(value) for value in NUMBER.findall(index.group(1))]
    delays = [float(value) for value in NUMBER.findall(values.group(1))]
    if len(axis) != len(delays) or len(axis) < 2:
        return None
    for position in range(1, len(axis)):
        if load <= axis[position] or position == len(axis) - 1:
            low, high = axis[position - 1], axis[position]
            fraction = (load - low) / (high - low)
            return delays[position - 1] + fraction * (delays[position] - delays[position - 1])
    return None


def shift_values(lines, offset):
    """The table's lines with every entry of its values moved by offset"""
    text = "\n".join(lines)
    match = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ModelError("delay table without values")
    body = NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.5f}", match.group(1))
    return (text[:match.start(1)] + body + text[match.end(1):]).split("\n")


def add_min_arcs(model_lines, arrivals, source):
    timing_groups = []
    for start, end, path in groups(model_lines):
        kinds = [kind for kind, _ in path]
        if kinds[-1] == "timing" and kinds[:2] == ["library", "cell"] and kinds[-2] == "pin":
            timing_groups.append((start, end, path[-2][1]))

    inserts = {}
    used = set()
    largest = (0.0, "-")
    count = 0
    for start, end, pin in timing_groups:
        body = model_lines[start:end + 1]
        timing_type = attribute(body, "timing_type")
        if timing_type not in EDGE_TYPES.values():
            continue
        clock = attribute(body, "related_pin")
        if attribute(body, "when") is not None or attribute(body, "sdf_cond") is not None:
            raise ModelError(f"{pin}: {timing_type} arc from {clock} is already conditional")
        key = (pin, clock, timing_type)
        if key not in arrivals:
            raise ModelError(f"{pin}: {timing_type} arc from {clock} has no measured arrivals")
        used.add(key)

        # Find the delay tables of the arc
        tables = {}
        for table_start, table_end, table_path in groups(body):
            if len(table_path) == 2 and table_path[1][0] in TABLES.values():
                tables[table_path[1][0]] = (table_start, table_end)
        copy = list(body)
        offsets = []
        for edge, table in TABLES.items():
            if table not in tables:
                continue
            if edge not in arrivals[key]:
                raise ModelError(f"{pin}: {table} from {clock} has no measured {edge} arrival")
            load, late, early = arrivals[key][edge]
            table_start, table_end = tables[table]
            written = table_at(body[table_start:table_end + 1], load)
            if written is None:
                raise ModelError(f"{pin}: {table} from {clock} is not a table of load")
            if abs(written - late) > largest[0]:
                largest = (abs(written - late), f"{pin} {edge}")

            # Move the whole max table by the measured min-max difference. The last stage drives the port
            # for the short and the long paths alike, so the load dependence of the table comes from that
            # stage only and the difference stays constant along the load axis.
            copy[table_start:table_end + 1] = shift_values(copy[table_start:table_end + 1], early - late)
            offsets.append(early - late)
        if not offsets:
            raise ModelError(f"{pin}: {timing_type} arc from {clock} has no delay table")

        # Mark the copy with an SDF condition that always holds. OpenSTA maps arcs that agree in pins, type
        # and conditions onto one, so a bare copy would take the delays of the arc above it.
        indent = re.match(r"\s*", body[1]).group(0)
        copy[1:1] = [f"{indent}/* minimum clock-to-output, the arc above moved by the measured difference */",
                     f'{indent}sdf_cond : "1\'b1";']
        inserts[end] = copy
        count += 1
        say(f"{pin} from {clock} {timing_type}: minimum arc at "
            + ", ".join(f"{offset:+.1f}" for offset in offsets) + " ps")

    unused = sorted(set(arrivals) - used)
    if unused:
        raise ModelError(f"{len(unused)} measured outputs have no clock-to-output arc in {source}, "
                         f"first {unused[:3]}")
    if not count:
        raise ModelError(f"{source} has no clock-to-output arc")

    # Name the generator in the library's comment
    out = []
    named = False
    for index, line in enumerate(model_lines):
        if not named and re.match(r"\s*comment\s*:", line):
            line = re.sub(r":.*;", ': "Generated by write_timing_model and flow/scripts/model_min_arcs.py";', line)
            named = True
        out.append(line)
        if index in inserts:
            out.extend(inserts[index])
    if not named:
        raise ModelError(f"{source} has no library comment to name the generator in")
    return out, count, largest


def main():
    parser = argparse.ArgumentParser(description="Add minimum clock-to-output arcs to a timing model")
    parser.add_argument("model", help="Liberty model as write_timing_model writes it")
    parser.add_argument("arrivals", help="clock-to-output arrivals measured in the session that wrote the model")
    parser.add_argument("out", help="Liberty model with the minimum arcs")
    args = parser.parse_args()

    try:
        arrivals, from_inputs = read_arrivals(args.arrivals)
        if from_inputs:
            raise ModelError(f"{from_inputs} input-to-output paths reach the outputs; their minimum delay "
                             f"is not modelled")
        say(f"{len(arrivals)} clocked outputs read from {args.arrivals}")
        lines, count, largest = add_min_arcs(Path(args.model).read_text().splitlines(), arrivals, args.model)
    except (ModelError, OSError, ValueError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    part = Path(str(args.out) + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(args.out)
    say(f"largest difference between a max table at the port load and the measured max arrival: "
        f"{largest[0]:.2f} ps ({largest[1]})")
    say(f"PASS {count} minimum clock-to-output arcs added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
