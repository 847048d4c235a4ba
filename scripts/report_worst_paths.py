#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = [
    (r"lanes\[(\d+)\]\.u_lane\.u_table\.u_macro\b", "lane {} table"),
    (r"lanes\[(\d+)\]\.u_lane\.", "lane {}"),
    (r"buffers\[(\d+)\]\.u_buffer\.", "hit buffer {}"),
    (r"u_list_store\.u_bank(\d+)\.u_macro\b", "list bank {}"),
    (r"u_list_store\.", "list store"),
    (r"u_hit_writer\.", "hit writer"),
    (r"u_dispatcher\.", "dispatcher"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_regs\.", "registers"),
    (r"u_axi_slave\.", "AXI slave"),
    (r"u_core_reset\.", "core reset synchronizer"),
    (r"u_ctrl_reset\.", "control reset synchronizer"),
    (r"u_ctrl_gate\.", "control clock gate"),
]

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s+(?:{NUMBER}\s+)+(?:[\^v] )?\S.*$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
END = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
MORE = re.compile(r"^\s+\((.+)\)$")
# a path delay onto a register also names the register's own check, which is the one shown
CHECKS = [
    (re.compile(r"library (setup|hold|recovery|removal) time$"), "{}"),
    (re.compile(r"clock gating (setup|hold) time$"), "gating {}"),
    (re.compile(r"(max|min)_delay$"), "{} delay"),
    (re.compile(r"output external delay$"), "output"),
]


def fail(message):
    sys.exit(f"path report: {message}")


def unit(name, kind):
    if kind and re.search(r"\b(input|output|inout) port\b", kind):
        return "port"
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return "top level"


def read_paths(report, path_type):
    if not report.is_file():
        fail(f"{report} is missing")
    paths = []
    path = None
    last = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        line = line.rstrip()
        if found := END.match(line):
            role, name, kind = found.groups()
            if role == "Startpoint":
                if path is not None:
                    fail(f"{where}: path without a slack line before it")
                path = {"check": None}
            elif path is None:
                fail(f"{where}: endpoint without a startpoint")
            path[role] = [name, kind]
            last = role
        elif found := MORE.match(line):
            if path is None or last is None or path[last][1] is not None:
                fail(f"{where}: unexpected line: {line.strip()}")
            path[last][1] = found.group(1)
        elif line.startswith("Path Group: ") and path is not None:
            path["group"] = line.split(": ", 1)[1]
            last = None
        elif line.startswith("Path Type: ") and path is not None:
            if line != f"Path Type: {path_type}":
                fail(f"{where}: expected path type {path_type}: {line}")
            path["type"] = path_type
        elif found := SLACK.match(line):
            if path is None or not {"Startpoint", "Endpoint", "group", "type"} <= path.keys():
                fail(f"{where}: slack line of an incomplete path")
            if path["check"] is None:
                fail(f"{where}: no check found on the path")
            path["slack"] = float(found.group(1))
            paths.append(path)
            path = None
        elif ROW.match(line):
            if path is None:
                fail(f"{where}: path row outside a path: {line.strip()}")
            description = re.sub(rf"^\s+(?:{NUMBER}\s+)+", "", line)
            for rank, (pattern, label) in enumerate(CHECKS):
                if (found := pattern.search(description)) and (path["check"] is None or rank < path["check"][0]):
                    path["check"] = (rank, label.format(*found.groups()))
        elif line == "" or re.fullmatch(r"-+", line) or re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
            continue
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    if path is not None:
        fail(f"{report}: the last path has no slack line")
    if not paths:
        fail(f"{report} holds no path")
    return paths


def worst_reported(table, side):
    if not table.is_file():
        fail(f"{table} is missing")
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", side]:
            return float(fields[2])
    fail(f"{table} has no worst {side} slack")


def worst_by_group(folder, report, path_type):
    paths = read_paths(folder / report, path_type)
    groups = {}
    for path in paths:
        group = path["group"]
        if group not in groups or path["slack"] < groups[group]["slack"]:
            groups[group] = path
    # The report lists a few paths a group, so its worst must be the corner's worst.
    overall = min(path["slack"] for path in paths)
    expected = worst_reported(folder / "sta.tsv", path_type)
    if abs(overall - expected) > 0.00006:
        fail(f"{folder / report}: worst {overall:.4f} ns, but sta.tsv has {expected:.6f} ns")
    return [groups[group] for group in sorted(groups)]


def cell(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description="Worst path of each path group from the sign-off timing reports.")
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder of one mode (timing/func)")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    arguments = parser.parse_args()

    rows = []
    for corner, report, path_type in ((arguments.setup_corner, "setup.rpt", "max"),
                                      (arguments.hold_corner, "hold.rpt", "min")):
        for path in worst_by_group(arguments.timing / corner, report, path_type):
            start, end = path["Startpoint"], path["Endpoint"]
            rows.append([f"{path['check'][1]} at {corner}", path["group"], f"{path['slack'] * 1000:+.1f}",
                         cell(start[0]), unit(*start), cell(end[0]), unit(*end)])

    header = ["check", "path group", "slack (ps)", "startpoint", "unit", "endpoint", "unit"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join(("   * - " if column == 0 else "     - ") + text for column, text in enumerate(row)))


if __name__ == "__main__":
    main()
