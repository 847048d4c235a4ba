#!/usr/bin/env python3
"""A bad input for the view check: a copy of a shipped shift constraints file
without the case that holds the clock gates' test enables at 0, so that the case
on scan_en holds them at 1 and the timer passes no rising edge through the gates."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shift_sdc_gates_at_1.py SHIPPED.sdc OUT.sdc")
    source, out = sys.argv[1:]
    kept = []
    removed = 0
    for line in open(source):
        # the gates' case as the source file writes it, or as pins named one by one
        if line.startswith("set_case_analysis 0 ") and re.search(r"/SE\b|lib_pin_name == SE\b", line):
            removed += 1
            continue
        kept.append(line)
    if not removed:
        sys.exit(f"shift_sdc_gates_at_1: {source} holds no clock gate's test enable at 0")
    with open(out, "w") as copy:
        copy.writelines(kept)
    print(f"shift_sdc_gates_at_1: {removed} case lines of the gates' test enables taken out, in {out}")


if __name__ == "__main__":
    main()
