#!/usr/bin/env python3
"""A bad input for the clock check: a copy of the parasitics in which the clock
net of one memory carries LOAD_SCALE times its capacitance, so that the memory's
clock pin, and no register of its own, arrives late."""
import argparse
import re
import sys

LOAD_SCALE = 400


def memories(def_path, masters):
    """Instance names of the memories, from the DEF's components."""
    names = []
    with open(def_path) as layout:
        text = layout.read()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M):
        if match.group(2) in masters:
            names.append(match.group(1).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("masters", nargs="+")
    args = parser.parse_args()

    names = memories(args.def_file, set(args.masters))
    if not names:
        sys.exit(f"memory_clock_late_spef: no memory of {args.masters} in {args.def_file}")
    with open(args.spef) as source:
        lines = source.readlines()

    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                break
            key, name = line.split(maxsplit=1)
            index[name.strip().replace("\\", "")] = key
    memory = sorted(names)[0]
    token = index.get(memory, memory)
    clock_pin = re.compile(rf"^\*I {re.escape(token)}:(clk|wclk|rclk) I\b")

    # the net whose connections hold the memory's clock pin
    start = None
    chosen = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and clock_pin.match(line):
            chosen = start
            break
    if chosen is None:
        sys.exit(f"memory_clock_late_spef: no net in {args.spef} reaches a clock pin of {memory}")

    scaled = 0
    section = None
    for number in range(chosen, len(lines)):
        line = lines[number]
        if number == chosen:
            fields = line.split()
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * LOAD_SCALE:g}\n"
            continue
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = line.split()[0]
            continue
        if section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * LOAD_SCALE:g}"
            lines[number] = " ".join(fields) + "\n"
            scaled += 1
    if not scaled:
        sys.exit(f"memory_clock_late_spef: the clock net of {memory} has no capacitance to raise")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"memory_clock_late_spef: clock net of {memory} ({lines[chosen].split()[1]}) loaded {LOAD_SCALE} times "
          f"in {scaled} capacitances, in {args.out}")


if __name__ == "__main__":
    main()
