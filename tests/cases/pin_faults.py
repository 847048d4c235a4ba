#!/usr/bin/env python3
"""Copy of a DEF with one fault that the pin check must report by one rule
alone: east_pin_moved (an east pin 0.1 um up), south_pins_swapped (two
neighbouring south pins in the middle of the edge trade their x) or
die_shorter (the die 0.27 um shorter)."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from pins_from_def import read_pins

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=("east_pin_moved", "south_pins_swapped", "die_shorter"))
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

units, die_text, pins = read_pins(args.source)
x_min, y_min, x_max, y_max = (int(value) for value in die_text)
text = open(args.source).read()


def shift(text, name, dx, dy):
    section = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.M | re.S)
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" (?:(?!^\s*- ).)*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                         re.M | re.S)
    found = list(pattern.finditer(text, section.start(), section.end()))
    if len(found) != 1:
        sys.exit(f"pin_faults: pin {name} placed {len(found)} times in {args.source}")
    place = found[0]
    return text[:place.start(2)] + f"{int(place.group(2)) + dx} {int(place.group(3)) + dy}" + text[place.end(3):]


# Each pin is taken from the middle of its edge, with room so that the move
# breaks no other rule: the moved east pin passes no neighbour, and the
# swapped south pins are far from the corner pins.
if args.fault == "east_pin_moved":
    step = units // 10
    east = sorted((pin for pin in pins if pin.x2 == x_max), key=lambda pin: (pin.y1, pin.layer, pin.name))
    middle = len(east) // 2
    pin = next(pin for pin, above in zip(east[middle:], east[middle + 1:]) if above.y1 > pin.y1 + step)
    text = shift(text, pin.name, 0, step)
    print(f"pin_faults: east pin {pin.name} moved from y {pin.y1} to {pin.y1 + step}")

elif args.fault == "south_pins_swapped":
    south = sorted((pin for pin in pins if pin.y1 == y_min), key=lambda pin: (pin.x1, pin.layer, pin.name))
    middle = len(south) // 2
    left, right = next((left, right) for left, right in zip(south[middle:], south[middle + 1:]) if right.x1 > left.x1)
    text = shift(shift(text, left.name, right.x1 - left.x1, 0), right.name, left.x1 - right.x1, 0)
    print(f"pin_faults: south pins {left.name} and {right.name} swapped between x {left.x1} and {right.x1}")

else:
    step = units * 27 // 100
    die = f"DIEAREA ( {x_min} {y_min} ) ( {x_max} {y_max} ) ;"
    if text.count(die) != 1:
        sys.exit(f"pin_faults: no single {die} in {args.source}")
    text = text.replace(die, f"DIEAREA ( {x_min} {y_min} ) ( {x_max} {y_max - step} ) ;")
    print(f"pin_faults: die top moved from y {y_max} to {y_max - step}")

open(args.target, "w").write(text)
