#!/usr/bin/env python3
import argparse
import re
import sys

TABLE = re.compile(r"(\s*- lanes\\\[(\d+)\\\]\.u_lane\.u_table\.u_macro fakeram7_256x32 \+ FIXED )\( (\d+) (\d+) \) (\S+)( ;.*)")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swapped", "flipped"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, nargs="+", default=None,
                        help="the two lanes whose tables swap places (1 3), or the lane whose table flips (2)")
    args = parser.parse_args()
    lanes = args.lanes or ([1, 3] if args.kind == "swapped" else [2])
    if len(lanes) != (2 if args.kind == "swapped" else 1):
        sys.exit(f"misplaced_lane_table: {args.kind} takes {2 if args.kind == 'swapped' else 1} lanes")

    with open(args.source) as source:
        lines = source.readlines()
    found = {}
    for number, line in enumerate(lines):
        match = TABLE.fullmatch(line.rstrip("\n"))
        if match and int(match.group(2)) in lanes:
            found[int(match.group(2))] = (number, match)
    if sorted(found) != sorted(lanes):
        sys.exit(f"misplaced_lane_table: {args.source} has no fixed table for lanes {sorted(set(lanes) - set(found))}")

    if args.kind == "swapped":
        (first, first_match), (second, second_match) = found[lanes[0]], found[lanes[1]]
        for number, match, other in ((first, first_match, second_match), (second, second_match, first_match)):
            head, _, _, _, _, tail = match.groups()
            lines[number] = f"{head}( {other.group(3)} {other.group(4)} ) {other.group(5)}{tail}\n"
    else:
        number, match = found[lanes[0]]
        head, _, x, y, orientation, tail = match.groups()
        if orientation not in MIRROR:
            sys.exit(f"misplaced_lane_table: lane {lanes[0]}'s table is placed {orientation}, which has no mirror here")
        lines[number] = f"{head}( {x} {y} ) {MIRROR[orientation]}{tail}\n"

    with open(args.out, "w") as out:
        out.writelines(lines)
    for lane in lanes:
        number, match = found[lane]
        print(f"misplaced_lane_table: lane {lane}'s table {args.kind}")
        print(f"  was  {match.group(0).strip()}")
        print(f"  now  {lines[number].strip()}")


if __name__ == "__main__":
    main()
