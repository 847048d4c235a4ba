#!/usr/bin/env python3
"""Copy of a constraint file with one change beside its period: the setup
uncertainty of every clock raised by one picosecond."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
pattern = re.compile(r"^(set_clock_uncertainty -setup )(\d+)( .*)$")
changed = 0
for number, line in enumerate(lines):
    found = pattern.match(line)
    if found:
        lines[number] = f"{found.group(1)}{int(found.group(2)) + 1}{found.group(3)}"
        changed += 1
if changed != 1:
    sys.exit(f"sdc_one_more_change: {changed} setup uncertainty lines in {source}, not one")
open(target, "w").write("\n".join(lines))
print(f"sdc_one_more_change: setup uncertainty raised by 1 ps in {target}")
