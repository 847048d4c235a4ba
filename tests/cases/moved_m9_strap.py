#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def move_in_lef(lines, net, layer, index, shift):
    pin = current_layer = None
    count = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        elif pin == net and words[:1] == ["LAYER"]:
            current_layer = words[1]
        elif pin == net and current_layer == layer and words[:1] == ["RECT"]:
            if count == index:
                x_min, y_min, x_max, y_max = (Decimal(value) for value in words[1:5])
                lines[number] = f"        RECT  {x_min + shift} {y_min} {x_max + shift} {y_max} ;\n"
                return line.strip(), lines[number].strip()
            count += 1
    sys.exit(f"moved_m9_strap: {net} has {count} {layer} shapes, none at index {index}")


def move_in_def(lines, net, layer, index, shift):
    scale = None
    current = None
    count = 0
    wire = re.compile(rf"(\s*(?:\+ ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*")
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = Decimal(words[3])
        elif words[:1] == ["-"]:
            current = words[1]
        elif current == net and (match := wire.fullmatch(line)):
            if count == index:
                offset = int(shift * scale)
                head, x1, y1, x2, y2 = match.groups()
                x2 = x2 if x2 == "*" else str(int(x2) + offset)
                lines[number] = f"{head}( {int(x1) + offset} {y1} ) ( {x2} {y2} )\n"
                return line.strip(), lines[number].strip()
            count += 1
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
    sys.exit(f"moved_m9_strap: {net} has {count} {layer} stripes, none at index {index}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "def"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--index", type=int, default=10)
    parser.add_argument("--shift", type=Decimal, default=Decimal("1.08"), help="move east, in microns")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    move = move_in_lef if args.kind == "lef" else move_in_def
    before, after = move(lines, args.net, args.layer, args.index, args.shift)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"moved_m9_strap: {args.net} {args.layer} strap {args.index} moved {args.shift} um east")
    print(f"  was  {before}")
    print(f"  now  {after}")


if __name__ == "__main__":
    main()
