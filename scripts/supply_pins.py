#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from decimal import Decimal

HEADER = ["net", "layer", "x_min", "y_min", "x_max", "y_max"]


class Unparsed(Exception):
    pass


def lef_shapes(path):
    """Supply pin rectangles of a block abstract, in microns from the die's corner."""
    shapes = []
    pin = use = layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PIN" and pin is None:
                pin, use, pending = words[1], None, []
            elif pin is None:
                continue
            elif words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    shapes.extend((pin, *shape) for shape in pending)
                pin = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                in_port, layer = True, None
            elif words[0] == "END" and in_port:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                pending.append((layer, *(Decimal(value) for value in words[1:5])))
            elif in_port:
                raise Unparsed(f"{path} line {number}: {line.strip()}")
    if pin is not None:
        raise Unparsed(f"{path} ends inside PIN {pin}")
    return shapes


WIRE = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW) \S+ 0 \+ SHAPE \w+ \( \S+ \S+ \) \w+")


def def_shapes(path, layers):
    """Rectangles of the special nets' wires on the given layers, in microns from the die's corner."""
    shapes = []
    scale = origin = net = None
    in_nets = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = Decimal(words[3])
            elif words[0] == "DIEAREA":
                origin = (Decimal(words[2]), Decimal(words[3]))
            elif words[0] == "SPECIALNETS":
                in_nets = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_nets and words[0] == "-":
                net = words[1]
                if set(words) & set(layers):
                    raise Unparsed(f"{path} line {number}: {line.strip()}")
            elif in_nets and not set(words) & set(layers):
                continue
            elif in_nets and VIA.fullmatch(" ".join(words)):
                continue
            elif in_nets:
                wire = WIRE.fullmatch(" ".join(words))
                if not wire or wire.group(1) not in layers:
                    raise Unparsed(f"{path} line {number}: {line.strip()}")
                layer, width, shape = wire.group(1, 2, 3)
                x1, y1 = Decimal(wire.group(4)), Decimal(wire.group(5))
                x2 = x1 if wire.group(6) == "*" else Decimal(wire.group(6))
                y2 = y1 if wire.group(7) == "*" else Decimal(wire.group(7))
                half = Decimal(width) / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    raise Unparsed(f"{path} line {number}: a diagonal wire")
                shapes.append((net, layer, *(microns(value, offset, scale)
                                             for value, offset in zip(box, origin + origin))))
    if scale is None or origin is None or not in_nets:
        raise Unparsed(f"{path} has no units, die area or special nets")
    return shapes


def microns(value, offset, scale):
    return ((value - offset) / scale).quantize(Decimal(1) / scale)


def read_reference(path):
    shapes = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != HEADER:
                    raise Unparsed(f"{path} line {number} is not the header {', '.join(HEADER)}")
                header = fields
            elif len(fields) != 6:
                raise Unparsed(f"{path} line {number} is not six fields: {line.strip()}")
            else:
                shapes.append((fields[0], fields[1], *(Decimal(value) for value in fields[2:])))
    if not shapes:
        raise Unparsed(f"{path} holds no shape")
    return shapes


def row(shape):
    return "\t".join(str(field) for field in shape)


def describe(shape):
    net, layer, x_min, y_min, x_max, y_max = shape
    return f"{net} {layer} ({x_min}, {y_min}) to ({x_max}, {y_max})"


def extract(args):
    shapes = sorted(lef_shapes(args.lef))
    if not shapes:
        raise Unparsed(f"{args.lef} has no supply pin shape")
    with open(args.lef, "rb") as lef:
        digest = hashlib.sha256(lef.read()).hexdigest()
    with open(args.out, "w") as out:
        for line in args.note:
            out.write(f"# {line}\n")
        out.write(f"# abstract sha256 {digest}\n")
        out.write("\t".join(HEADER) + "\n")
        out.writelines(row(shape) + "\n" for shape in shapes)
    print(f"supply pins: {len(shapes)} shapes of {args.lef} written to {args.out}")


def check(args):
    reference = read_reference(args.reference)
    if args.lef:
        source, shapes = args.lef, lef_shapes(args.lef)
    else:
        source, shapes = args.def_file, def_shapes(args.def_file, args.layers)
        reference = [shape for shape in reference if shape[1] in args.layers]
        if not reference:
            raise Unparsed(f"{args.reference} has no shape on {' '.join(args.layers)}")
    expected, found = set(reference), set(shapes)
    if len(found) != len(shapes):
        print(f"MISS: {source} gives {len(shapes) - len(found)} supply shapes twice")

    print(f"{'net':5} {'layer':5} {'release 1.2':>11} {'this layout':>11} {'missing':>8} {'extra':>6}")
    for key in sorted({shape[:2] for shape in expected | found}):
        ours = {shape for shape in found if shape[:2] == key}
        theirs = {shape for shape in expected if shape[:2] == key}
        print(f"{key[0]:5} {key[1]:5} {len(theirs):11d} {len(ours):11d} {len(theirs - ours):8d} {len(ours - theirs):6d}")
    for shape in sorted(expected - found):
        print(f"MISS: missing {describe(shape)}")
    for shape in sorted(found - expected):
        print(f"MISS: extra {describe(shape)}")
    differences = len(expected ^ found) + len(shapes) - len(found)
    print(f"supply pin check of {source}: {len(shapes)} shapes, {differences} differences from release 1.2")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("extract", help="write the supply shapes of an abstract as the reference")
    reference.add_argument("--lef", required=True)
    reference.add_argument("--out", required=True)
    reference.add_argument("--note", action="append", default=[], help="a comment line for the reference")
    compare = commands.add_parser("check", help="compare an abstract's or a layout's supply shapes with the reference")
    compare.add_argument("reference")
    source = compare.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef")
    source.add_argument("--def", dest="def_file")
    compare.add_argument("--layers", nargs="+", default=["M9"], help="layers of a layout's special nets")
    args = parser.parse_args()
    try:
        sys.exit(extract(args) if args.command == "extract" else check(args))
    except (Unparsed, OSError, ValueError, ArithmeticError) as error:
        print(f"MISS: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
