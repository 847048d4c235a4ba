#!/usr/bin/env python3
"""Checks the signal pins of a layout's DEF against release 1.2's table of pins."""
import argparse
import re
import sys

from pins_from_def import DefError, Pin, read_pins

EDGES = ("west", "east", "south", "north")


def read_table(path):
    lines = open(path).read().splitlines()
    header = re.fullmatch(r"# die (-?\d+) (-?\d+) (-?\d+) (-?\d+), units (\d+) a micron", lines[1]) if len(lines) > 1 else None
    if not header:
        raise ValueError(f"{path}: no die and units in the header")
    pins = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 7 or not all(re.fullmatch(r"-?\d+", field) for field in fields[3:]) or fields[0] in pins:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        pins[fields[0]] = Pin(*fields[:3], *(int(field) for field in fields[3:]))
    return int(header.group(5)), tuple(int(value) for value in header.groups()[:4]), pins


def edges_touched(pin, die):
    x_min, y_min, x_max, y_max = die
    return [edge for edge, touches in zip(EDGES, (pin.x1 == x_min, pin.x2 == x_max, pin.y1 == y_min, pin.y2 == y_max))
            if touches]


def ranked(table, edges, other, edge):
    """Names of the pins of table on edge that other also has, in their order along the edge."""
    along = "x1" if edge in ("south", "north") else "y1"
    chosen = [pin for pin in table.values() if edges[pin.name] == edge and pin.name in other]
    return [pin.name for pin in sorted(chosen, key=lambda pin: (getattr(pin, along), pin.layer, pin.name))]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--reference", default="flow/hsel_1200/pins.tsv", help="table of release 1.2's pins")
parser.add_argument("--corner-pins", nargs="+", default=["clk", "ctrl_phase", "rst_n"],
                    help="pins kept at the reference's distance from the southwest corner")
args = parser.parse_args()

try:
    ref_units, ref_die, reference = read_table(args.reference)
    units, die_text, pin_list = read_pins(args.def_file)
except (OSError, ValueError, DefError) as error:
    sys.exit(f"pin check: not run, {error}")
die = tuple(int(value) for value in die_text)
pins = {pin.name: pin for pin in pin_list}
if units != ref_units:
    sys.exit(f"pin check: not run, {args.def_file} has {units} units a micron and the reference {ref_units}")
if len(pins) != len(pin_list):
    sys.exit(f"pin check: not run, {args.def_file} names a signal pin twice")

ref_edge = {}
for pin in reference.values():
    touched = edges_touched(pin, ref_die)
    if len(touched) != 1:
        sys.exit(f"pin check: not run, reference pin {pin.name} touches {len(touched)} edges of its die")
    ref_edge[pin.name] = touched[0]

edge_of = {}
for pin in pins.values():
    touched = edges_touched(pin, die)
    edge_of[pin.name] = ref_edge.get(pin.name) if ref_edge.get(pin.name) in touched else next(iter(touched), None)

misses = []


def miss(rule, text):
    misses.append(rule)
    print(f"MISS: {rule}: {text}")


def um(value):
    return f"{value / units:.3f}"


# die height
height, ref_height = die[3] - die[1], ref_die[3] - ref_die[1]
print(f"height: die {um(height)} um high, reference {um(ref_height)} um")
if height != ref_height:
    miss("height", f"die is {um(height)} um high, reference {um(ref_height)} um")

# west and east pins, and the names
side_pins = [name for name, edge in ref_edge.items() if edge in ("west", "east") and name in pins]
print(f"edge: {len(reference)} reference pins, {len(pins)} DEF signal pins, "
      f"{len(side_pins)} west and east pins checked for layer, y, width and edge")
for name in sorted(reference.keys() - pins.keys()):
    miss("edge", f"reference pin {name} is not in the DEF")
for name in sorted(pins.keys() - reference.keys()):
    miss("edge", f"DEF signal pin {name} is not in the reference")
for name in side_pins:
    pin, ref = pins[name], reference[name]
    differences = [f"{field} {getattr(pin, field)} (reference {getattr(ref, field)})"
                   for field in ("layer", "y1", "y2") if getattr(pin, field) != getattr(ref, field)]
    if pin.x2 - pin.x1 != ref.x2 - ref.x1:
        differences.append(f"width {pin.x2 - pin.x1} (reference {ref.x2 - ref.x1})")
    if ref_edge[name] == "west" and pin.x1 != die[0]:
        differences.append(f"x1 {pin.x1} off the west edge at {die[0]}")
    if ref_edge[name] == "east" and pin.x2 != die[2]:
        differences.append(f"x2 {pin.x2} off the east edge at {die[2]}")
    if differences:
        miss("edge", f"{ref_edge[name]} pin {name}: " + ", ".join(differences))

# order along every edge
# Only pins named in both are ranked, so that a missing or extra pin is
# reported once, by the names above.
orders = {edge: (ranked(pins, edge_of, reference, edge), ranked(reference, ref_edge, pins, edge)) for edge in EDGES}
print(f"order: {', '.join(f'{edge} {len(found)}' for edge, (found, _) in orders.items())} pins sorted along their edges")
for edge, (found, wanted) in orders.items():
    if found != wanted:
        places = [index for index in range(max(len(found), len(wanted)))
                  if found[index:index + 1] != wanted[index:index + 1]]
        first = places[0]
        miss("order", f"{edge} edge has {len(found)} pins, reference {len(wanted)}, {len(places)} out of place, "
             f"first at place {first + 1}: {''.join(found[first:first + 1]) or 'none'} "
             f"where the reference has {''.join(wanted[first:first + 1]) or 'none'}")

# pins kept at the southwest corner
print(f"corner: {len(args.corner_pins)} pins checked for x1 from the southwest corner ({' '.join(args.corner_pins)})")
for name in args.corner_pins:
    if name not in reference or name not in pins:
        miss("corner", f"pin {name} is not in the {'reference' if name not in reference else 'DEF'}")
        continue
    distance, ref_distance = pins[name].x1 - die[0], reference[name].x1 - ref_die[0]
    if distance != ref_distance:
        miss("corner", f"pin {name} is {um(distance)} um from the southwest corner, reference {um(ref_distance)} um")

print(f"pin check: {len(misses)} missed")
sys.exit(1 if misses else 0)
