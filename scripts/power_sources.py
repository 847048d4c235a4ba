#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="IR feed points from the bump map and the M9 straps of a DEF")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail (um)")
parser.add_argument("--pad", type=float, default=16.0, help="pad width (um)")
parser.add_argument("--points", type=int, default=5, help="feed points along each strap under a pad")
parser.add_argument("--shift", type=float, nargs=2, default=[0.0, 0.0], metavar=("X", "Y"),
                    help="bump map offset from the die centre (um)")
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

# supply wires of the top layer
units = None
die = None
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(args.def_file) as def_file:
    for line in def_file:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
            if net not in straps:
                continue
            match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)(.*)", line)
            if not match or match.group(1) != args.layer:
                continue
            half = float(match.group(2)) / units / 2
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3))
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else float(x_text) / units
                y = previous[1] if y_text == "*" else float(y_text) / units
                if previous is not None:
                    x_low, x_high = sorted((previous[0], x))
                    y_low, y_high = sorted((previous[1], y))
                    straps[net].append((x_low - half, y_low - half, x_high + half, y_high + half))
                previous = (x, y)
if units is None or die is None:
    sys.exit(f"{args.def_file}: no UNITS or DIEAREA")
for name, wires in straps.items():
    if not wires:
        sys.exit(f"{args.def_file}: no {args.layer} wire on {name}")


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# The rails share one lattice at half the bump pitch, centred on the die:
# VDD on the even columns and rows, VSS on the odd ones, so each rail's
# bumps stand a full pitch apart and the two grids are offset diagonally.
half_pitch = args.pitch / 2
half_pad = args.pad / 2
die_left, die_bottom, die_right, die_top = die
centre_x = (die_left + die_right) / 2 + args.shift[0]
centre_y = (die_bottom + die_top) / 2 + args.shift[1]


def lattice(centre, low, high):
    reach = min(centre - low, high - centre) - half_pad
    count = max(2 * int(reach // half_pitch) + 1, 2 * int((reach + half_pitch / 2) // half_pitch))
    return [centre + (index - (count - 1) / 2) * half_pitch for index in range(count)]


columns = lattice(centre_x, die_left, die_right)
rows = lattice(centre_y, die_bottom, die_top)
bumps = {"VDD": [], "VSS": []}
for column_index, x in enumerate(columns):
    for row_index, y in enumerate(rows):
        if column_index % 2 == 0 and row_index % 2 == 0:
            bumps["VDD"].append((x, y))
        elif column_index % 2 == 1 and row_index % 2 == 1:
            bumps["VSS"].append((x, y))

# feed points along every strap of the net whose centre line runs under the pad
step = args.pad / args.points
offsets = [-half_pad + step * (index + 0.5) for index in range(args.points)]
sources = {}
misses = []
for name, pads in bumps.items():
    other = [wire for key, wires in straps.items() if key != name for wire in wires]
    sources[name] = []
    for x, y in pads:
        found = 0
        for box in straps[name]:
            strap_x = (box[0] + box[2]) / 2
            if box[2] - box[0] > box[3] - box[1] or abs(strap_x - x) > half_pad:
                continue
            for offset in offsets:
                point = (round(strap_x, 3), round(y + offset, 3))
                if not inside(*point, box):
                    continue
                if any(inside(*point, wire) for wire in other):
                    sys.exit(f"feed point {point} of {name} lies on a wire of another net")
                sources[name].append(point)
                found += 1
        if not found:
            misses.append(f"{name} pad at ({x:.2f}, {y:.2f}) has no {args.layer} strap of its net under it")

if misses:
    print("\n".join(misses), file=sys.stderr)
    sys.exit(f"{len(misses)} of {sum(len(pads) for pads in bumps.values())} pads miss the grid")

with open(args.output, "w") as output:
    print(f"# generated by scripts/power_sources.py from {args.def_file}", file=output)
    print(f"# bumps {args.pitch:g} um apart on each rail, VSS offset by half a pitch in x and y", file=output)
    print(f"# {args.pad:g} um pads, map centre {args.shift[0]:g} um east and {args.shift[1]:g} um north of the die centre", file=output)
    print("[power]", file=output)
    for name in ("VDD", "VSS"):
        print(f"# {len(bumps[name])} {name} bumps", file=output)
        print(f"sources.{name} = [", file=output)
        for x, y in sources[name]:
            print(f'  ["{args.layer}", {x:.3f}, {y:.3f}],', file=output)
        print("]", file=output)

for name in ("VDD", "VSS"):
    print(f"{name}: {len(bumps[name])} bumps, {len(sources[name])} feed points on {args.layer}")
