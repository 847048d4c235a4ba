#!/usr/bin/env python3
"""Two constraint files that must be one file with another value of one
variable: every line equal but the single 'set NAME VALUE' line, whose values
differ. Prints each other difference and exits 1 on it, on equal values, on a
variable set more or less than once in a file, or on a file it can't read."""
import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--variable", required=True, help="the one variable whose value may differ")
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

setting = re.compile(r"^set\s+" + re.escape(args.variable) + r"\s+(\S+)\s*$")
texts = {}
values = {}
for path in (args.first, args.second):
    try:
        texts[path] = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"sdc-pair: FAIL, {error}")
    found = [setting.match(line).group(1) for line in texts[path] if setting.match(line)]
    if len(found) != 1:
        sys.exit(f"sdc-pair: FAIL, {path} sets {args.variable} {len(found)} times, not once")
    values[path] = found[0]

first, second = texts[args.first], texts[args.second]
faults = []
findings = 0
matcher = difflib.SequenceMatcher(None, first, second, autojunk=False)
for tag, a_start, a_end, b_start, b_end in matcher.get_opcodes():
    if tag == "equal":
        continue
    pair = (tag == "replace" and a_end - a_start == 1 and b_end - b_start == 1
            and setting.match(first[a_start]) and setting.match(second[b_start]))
    if not pair:
        findings += 1
        faults.append(f"{args.first}:{a_start + 1}-{a_end} against {args.second}:{b_start + 1}-{b_end} ({tag})")
        for line in first[a_start:a_end][:3]:
            faults.append(f"  < {line}")
        for line in second[b_start:b_end][:3]:
            faults.append(f"  > {line}")

if values[args.first] == values[args.second]:
    findings += 1
    faults.append(f"both files set {args.variable} to {values[args.first]}")
for fault in faults:
    print(fault)
if faults:
    sys.exit(f"sdc-pair: FAIL, {findings} finding{'s' if findings != 1 else ''} on {args.first} and {args.second}")
print(f"sdc-pair: PASS, {args.first} and {args.second} differ only in {args.variable} "
      f"({values[args.first]} and {values[args.second]}), {len(first)} lines")
