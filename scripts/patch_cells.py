#!/usr/bin/env python3
"""List the cells of a mapped patch netlist, one pin a line, for the ECO stage."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    body = text[text.index(");") + 2:]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("patch_cells: the patch netlist has assign statements, which the ECO stage cannot place")
    cells = 0
    for master, name, pins in CELL.findall(body):
        if master in KEYWORDS:
            continue
        connections = PIN.findall(pins)
        if not connections:
            sys.exit(f"patch_cells: cell {name} has no pins that could be read")
        cells += 1
        for pin, net in connections:
            print(f"{name.lstrip(chr(92)).strip()}\t{master}\t{pin}\t{net.lstrip(chr(92)).strip()}")
    if cells == 0:
        sys.exit("patch_cells: no cells in the patch netlist")


if __name__ == "__main__":
    main()
