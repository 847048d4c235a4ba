#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The layout tool's model writer puts the derates into the setup, hold, pulse
# width and period checks, and writes every delay arc to an output underated.
EARLY_MARK = "Early times stand in the groups with an sdf_cond."
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational")
KEPT_ARCS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "min_clock_tree_path",
             "max_clock_tree_path", "min_pulse_width", "minimum_period")
DELAY_TABLES = ("cell_rise", "cell_fall")


def block_derates(path):
    """Early and late derate of every cell and net, from the constraints' set_timing_derate lines without objects."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+) -(cell_delay|net_delay)( .+)?", line.strip())
        if not match:
            raise SystemExit(f"{path}:{number}: derate not understood: {line}")
        side, value, kind, objects = match.groups()
        if not objects:
            found[(side, kind)] = float(value)
    derates = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell_delay")), found.get((side, "net_delay"))
        if cell is None or cell != net:
            raise SystemExit(f"{path}: {side} derate of cells {cell}, of nets {net}; one value for both is needed")
        derates[side] = cell
    return derates


def scale_values(lines, factor):
    out = []
    for line in lines:
        head, sep, tail = line.partition("values(")
        source = tail if sep else head
        scaled = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda match: f"{float(match.group(0)) * factor:.4f}".rstrip("0").rstrip("."), source)
        out.append(head + sep + scaled if sep else scaled)
    return out


def derate_group(lines, derates, counts):
    """A timing group of the model, with the delay tables of an arc to an output scaled."""
    text = "\n".join(lines)
    kind = re.search(r"^\s*timing_type : (\w+);", text, re.M)
    if not kind:
        raise SystemExit(f"timing group without a type: {lines[:3]}")
    kind = kind.group(1)
    if kind in KEPT_ARCS:
        return lines
    if kind not in DELAY_ARCS:
        raise SystemExit(f"timing type {kind} not understood, its derate is unknown")
    side = "early" if re.search(r"^\s*sdf_cond :", text, re.M) else "late"
    counts[side] += 1
    out = []
    table = None
    for line in lines:
        opened = re.match(r"\s*(\w+)\(\w*\) \{$", line)
        if opened:
            table = opened.group(1)
            out.append(line)
        elif line.strip() == "}":
            table = None
            out.append(line)
        elif table in DELAY_TABLES and not re.match(r"\s*index_\d", line):
            out.extend(scale_values([line], derates[side]))
        else:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description="apply the block's derates to the arcs of a timing model that end at outputs")
    parser.add_argument("--constraints", required=True, help="the mode's constraints, with the block's derates")
    parser.add_argument("model", help="the model as the layout tool wrote it")
    parser.add_argument("out")
    args = parser.parse_args()

    derates = block_derates(args.constraints)
    lines = Path(args.model).read_text().splitlines()
    if not any(EARLY_MARK in line for line in lines):
        raise SystemExit(f"{args.model}: no note on where the early times stand, so early and late arcs cannot be told apart")

    out = []
    group = None
    depth = 0
    counts = {"early": 0, "late": 0}
    for line in lines:
        if group is None:
            if line.strip() == "timing() {":
                group, depth = [line], 1
            elif re.fullmatch(r'\s*comment : "[^"]*";', line):
                out.append(re.sub(r'"[^"]*"', f'"arcs to outputs derated {derates["early"]} early and '
                                              f'{derates["late"]} late"', line))
            else:
                out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            out.extend(derate_group(group, derates, counts))
            group = None
    if group is not None:
        raise SystemExit(f"{args.model}: file ends inside a timing group")
    if not counts["late"] or counts["early"] != counts["late"]:
        raise SystemExit(f"{args.model}: {counts['early']} early and {counts['late']} late arcs to outputs")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {counts['late']} arcs to outputs derated {derates['late']} late and "
          f"{counts['early']} derated {derates['early']} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
