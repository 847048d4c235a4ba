"""Slack of every timed end, from the facts table that sign-off's timing check
keeps for one mode and corner (timing/MODE/CORNER/sta.tsv of its folder)."""
import sys


def read_slacks(path):
    """Returns {(side, end): (slack in ps, start)}, side 'max' or 'min'."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"{path}:{number}: not a slack row of side, check, port, slack, end, start: {line.strip()}")
            side, _, _, slack, end, start = fields[1:]
            slacks[(side, end)] = (float(slack) * 1000.0, start)
    if not slacks:
        sys.exit(f"{path}: no slack rows")
    return slacks
