#!/usr/bin/env python3
"""Copy of a DEF with one chained flop (the load of hop 100 of chain 0 in the
table of hops) moved to the opposite corner of the die, so that both of its
scan hops run across it."""
import csv
import re
import sys

source, hops, target = sys.argv[1:4]
flop = next(row["load"] for row in csv.DictReader(open(hops), delimiter="\t")
            if row["chain"] == "0" and row["hop"] == "100")
name = flop.replace("[", "\\[").replace("]", "\\]")
lines = open(source).read().split("\n")
die = next(line for line in lines if line.startswith("DIEAREA"))
width, height = (int(value) for value in re.findall(r"-?\d+", die)[2:4])
pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIRM) \( )(\d+) (\d+)( \).*)$")
moved = 0
for number, line in enumerate(lines):
    found = pattern.match(line)
    if found:
        x, y = int(found.group(2)), int(found.group(3))
        lines[number] = f"{found.group(1)}{width - x} {height - y}{found.group(4)}"
        moved += 1
if moved != 1:
    sys.exit(f"scan_flop_moved: {flop} placed {moved} times in {source}")
open(target, "w").write("\n".join(lines))
print(f"scan_flop_moved: {flop} moved to the opposite corner")
