#!/usr/bin/env python3
"""Compares sign-off's hold slack of its worst ends with the flow's own timing
of the same ends.

  hold_compare.py ends SIGNOFF_TSV [--count N | --below PS]    the ends, one a line
  hold_compare.py compare SIGNOFF_TSV FLOW_TSV [--count N | --below PS]

SIGNOFF_TSV is the facts table of one mode and corner of sign-off's timing
check, FLOW_TSV the table of scripts/hold_ends.tcl at the same corner.
"""
import argparse
import statistics
import sys

from signoff_slacks import read_slacks


def signoff_holds(path):
    ends = {end: value for (side, end), value in read_slacks(path).items() if side == "min"}
    if not ends:
        sys.exit(f"{path}: no hold slack rows")
    return ends


def flow_holds(path):
    ends = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["end", "slack_ps", "start"]:
            sys.exit(f"{path}: not a table of end, slack_ps, start")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected 3 fields: {line.strip()}")
            ends[fields[0]] = (float(fields[1]), fields[2])
    return ends


def worst(ends, count, below=None):
    ordered = sorted(ends, key=lambda end: ends[end][0])
    if below is not None:
        return [end for end in ordered if ends[end][0] < below]
    return ordered[:count]


def kind(end, start):
    pin = end.rsplit("/", 1)[1] if "/" in end else ""
    if "/" not in start:
        return "from ports"
    if pin == "SI":
        return "scan shift"
    return "into D pins" if pin == "D" else "other pins"


def compare(signoff, flow, count, below):
    rows = []
    missing = []
    for end in worst(signoff, count, below):
        if end not in flow:
            missing.append(end)
            continue
        rows.append((end, signoff[end][0], flow[end][0], flow[end][0] - signoff[end][0], signoff[end][1]))
    if missing:
        sys.exit(f"the flow's table lacks {len(missing)} of the ends, first {missing[0]}")

    print(f"{'end':58s} {'sign-off':>9s} {'flow':>8s} {'flow - sign-off':>16s}  start")
    for end, ours, theirs, difference, start in rows:
        print(f"{end:58s} {ours:9.2f} {theirs:8.2f} {difference:16.2f}  {start}")
    differences = [row[3] for row in rows]
    print()
    print(f"ends {len(rows)}, sign-off slack {rows[0][1]:.2f} to {rows[-1][1]:.2f} ps")
    print(f"flow - sign-off: min {min(differences):.2f}, median {statistics.median(differences):.2f}, "
          f"max {max(differences):.2f} ps")
    for name in sorted({kind(row[0], row[4]) for row in rows}):
        group = [row[3] for row in rows if kind(row[0], row[4]) == name]
        print(f"  {name:12s} {len(group):4d} ends, min {min(group):.2f}, median {statistics.median(group):.2f}, "
              f"max {max(group):.2f} ps")
    print("largest differences:")
    for end, ours, theirs, difference, start in sorted(rows, key=lambda row: -row[3])[:10]:
        print(f"  {difference:6.2f} ps  {end} from {start}")
    # A flow margin at least the largest difference leaves every one of these
    # ends at zero or above in sign-off.
    print(f"flow margin that leaves these ends at 0 or more in sign-off: {max(0.0, max(differences)):.2f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["ends", "compare"])
    parser.add_argument("signoff")
    parser.add_argument("flow", nargs="?")
    parser.add_argument("--count", type=int, default=100, help="the worst N ends of sign-off")
    parser.add_argument("--below", type=float, help="every end under this sign-off slack (ps) instead")
    arguments = parser.parse_args()

    signoff = signoff_holds(arguments.signoff)
    if arguments.action == "ends":
        print("\n".join(worst(signoff, arguments.count, arguments.below)))
    elif arguments.flow is None:
        parser.error("compare needs the flow's table")
    else:
        compare(signoff, flow_holds(arguments.flow), arguments.count, arguments.below)


if __name__ == "__main__":
    main()
