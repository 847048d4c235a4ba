#!/usr/bin/env python3
"""Compare the routing of two DEFs of the same placement, net by net, and give
the shapes added and removed on each layer, grouped by the island of the used
spare cells that each changed net joins."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF before the change")
parser.add_argument("final", help="DEF after the change")
parser.add_argument("--used", required=True, help="used spares, tab-separated, island and instance first")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"metal_diff: no {name} section")
    return match.group(1)


def read(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    for line in section(text, "COMPONENTS").split(";"):
        fields = line.split()
        if fields and fields[0] == "-":
            components[fields[1]] = " ".join(fields[2:])
    nets = {}
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])))
        shapes = collections.Counter()
        routed = re.search(r"\+ ROUTED (.*)", entry, re.S)
        if routed:
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                shapes.update(segment_shapes(segment.split()))
        nets[name] = (pins, shapes)
    specials = section(text, "SPECIALNETS")
    return units, components, nets, specials


def segment_shapes(tokens):
    layer = tokens[0]
    rest = " ".join(tokens[1:])
    points = []
    last = [None, None]
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest.split("RECT")[0]):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        points.append(tuple(last))
    shapes = []
    rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", rest)
    if rect:
        shapes.append((layer, "rect", points[0], tuple(int(v) for v in rect.groups())))
    elif len(points) >= 2:
        for start, end in zip(points, points[1:]):
            shapes.append((layer, "wire", start, end))
    via = re.search(r"\) (\w+)\s*$", rest)
    if via and not rect:
        cut = re.match(r"VIA(\d)(\d)", via.group(1))
        cut_layer = f"V{cut.group(1)}" if cut else via.group(1)
        shapes.append((cut_layer, "via", points[-1], via.group(1)))
    elif not rect and len(points) < 2 and not via:
        sys.exit(f"metal_diff: segment not understood: {' '.join(tokens)}")
    return shapes


def length(shape, units):
    if shape[1] != "wire":
        return 0.0
    (x0, y0), (x1, y1) = shape[2], shape[3]
    return (abs(x1 - x0) + abs(y1 - y0)) / units


units, start_cells, start_nets, start_specials = read(args.start)
_, final_cells, final_nets, final_specials = read(args.final)

island_of = {}
with open(args.used) as used:
    header = used.readline().split("\t")
    if header[:2] != ["island", "instance"]:
        sys.exit("metal_diff: the used spare list has no header")
    for line in used:
        island, instance = line.rstrip("\n").split("\t")[:2]
        island_of[instance] = island

problems = []
if start_cells != final_cells:
    moved = sorted(set(start_cells.items()) ^ set(final_cells.items()))
    problems.append(f"{len(moved)} component lines differ, the first {moved[0]}")
if start_specials != final_specials:
    problems.append("the special nets differ")

by_island = collections.defaultdict(lambda: {"nets": [], "added": collections.Counter(),
                                              "removed": collections.Counter(), "wire": 0.0})
layers_added = collections.Counter()
layers_removed = collections.Counter()
changed = []
for name in sorted(set(start_nets) | set(final_nets)):
    before_pins, before = start_nets.get(name, ((), collections.Counter()))
    after_pins, after = final_nets.get(name, ((), collections.Counter()))
    if before == after and before_pins == after_pins:
        continue
    added = after - before
    removed = before - after
    islands = sorted({island_of[pin[0]] for pin in after_pins + before_pins if pin[0] in island_of})
    group = by_island[" ".join(islands) if islands else "none"]
    group["nets"].append(name)
    wire = sum(length(shape, units) * count for shape, count in added.items()) \
        - sum(length(shape, units) * count for shape, count in removed.items())
    group["wire"] += wire
    for shape, count in added.items():
        group["added"][shape[0]] += count
        layers_added[shape[0]] += count
    for shape, count in removed.items():
        group["removed"][shape[0]] += count
        layers_removed[shape[0]] += count
    changed.append((name, " ".join(islands) or "none", wire))

order = sorted(set(layers_added) | set(layers_removed), key=lambda layer: (layer[1:], layer[0]))
with open(args.out, "w") as out:
    out.write(f"nets with changed routing  {len(changed)}\n")
    out.write("layers changed             " + " ".join(order) + "\n")
    for layer in order:
        out.write(f"  {layer:4} shapes added {layers_added[layer]:5}  removed {layers_removed[layer]:5}\n")
    for island in sorted(by_island):
        group = by_island[island]
        out.write(f"island {island}: {len(group['nets'])} nets, wire {group['wire']:+.2f} um\n")
        for layer in order:
            if group["added"][layer] or group["removed"][layer]:
                out.write(f"  {layer:4} added {group['added'][layer]:5}  removed {group['removed'][layer]:5}\n")
    for name, island, wire in changed:
        out.write(f"net {name:40} island {island:20} wire {wire:+8.2f} um\n")
    for problem in problems:
        out.write(f"problem: {problem}\n")
print(open(args.out).read().split("island")[0], end="")
if problems:
    sys.exit("metal_diff: " + "; ".join(problems))
