#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

from spares_used import read_spares_used

parser = argparse.ArgumentParser(description="Write the integration notes' table of spare-cell islands")
parser.add_argument("spares", help="list of the spares that the layout wrote (spares.tsv)")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF, for the cell positions")
parser.add_argument("--lef", nargs="+", required=True, help="cell and memory abstracts, for the cell sizes")
parser.add_argument("--used", help="list of the spares that a metal-only change took (spares_used.tsv)")
parser.add_argument("--reach", type=float, default=20.0, help="distance (um) within which a unit's cells are counted")
parser.add_argument("--layout", required=True, help="the layout that the list is from, as the text names it")
parser.add_argument("--placement", choices=["median", "nearest"], default="median",
                    help="where the layout's flow put a unit's island: at the median of its cells, or at its cell nearest that")
parser.add_argument("--out", default="doc/spares.rst")
args = parser.parse_args()

COLUMNS = ["name", "kind", "master", "x_um", "y_um", "island", "unit", "inputs"]
TIES = {"tiehi": "high", "tielo": "low"}
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}

# A unit is reached poorly when fewer than this share of its named cells lie
# within the reach of its island.
POOR_SHARE = 0.25


def fail(message):
    sys.exit(f"spares_table: {message}")


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def series(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


with open(args.spares, newline="") as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header != COLUMNS:
        fail(f"{args.spares} has columns {header}, expected {COLUMNS}")
    rows = []
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(COLUMNS):
            fail(f"line {number} has {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            fail(f"line {number} has a location that is not a number: {row['x_um']} {row['y_um']}")
        if not row["name"].startswith("spare_"):
            fail(f"line {number}: {row['name']} does not start with spare_")
        if row["inputs"] not in ("high", "low", "-"):
            fail(f"line {number}: inputs {row['inputs']} is neither high, low nor -")
        if (row["kind"] in TIES) != (row["inputs"] == "-"):
            fail(f"line {number}: {row['name']} of kind {row['kind']} has inputs {row['inputs']}")
        rows.append(row)
if not rows:
    fail(f"{args.spares} lists no spare")
names = [row["name"] for row in rows]
if len(set(names)) != len(names):
    fail(f"{args.spares} names a spare twice")

# cell sizes from the abstracts
sizes = {}
for path in args.lef:
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None

# placed cells from the layout, in um
COMPONENT = re.compile(r"\s*- (\S+) (\S+) (?:\+ (?!PLACED|FIXED|COVER)\S+ \S+ )*"
                       r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")
placed = {}
units_per_micron = None
with open(args.def_file) as handle:
    in_components = False
    for number, line in enumerate(handle, start=1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.fullmatch(line.rstrip("\n"))
            if not match or match.group(5) not in ORIENTS:
                fail(f"{args.def_file} line {number}: unparsed component: {line.strip()[:120]}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"{args.def_file} line {number}: {master} is in no abstract given")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed[name] = (master, int(x) / units_per_micron, int(y) / units_per_micron, width, height)
if not placed or units_per_micron is None:
    fail(f"{args.def_file} has no placed components")

# every listed spare where the list puts it
for row in rows:
    cell = placed.get(row["name"])
    if cell is None:
        fail(f"{row['name']} is not in {args.def_file}")
    master, x, y, width, height = cell
    if master != row["master"] or abs(x - row["x_um"]) > 0.001 or abs(y - row["y_um"]) > 0.001:
        fail(f"{row['name']} is {master} at {x:.3f}, {y:.3f} in the layout, "
             f"{row['master']} at {row['x_um']:.3f}, {row['y_um']:.3f} in the list")
    row["centre"] = (x + width / 2, y + height / 2)
unlisted = sorted(set(name for name in placed if name.startswith("spare_")) - set(names))
if unlisted:
    fail(f"{len(unlisted)} spares of {args.def_file} are not in {args.spares}, {unlisted[0]} first")

used = {}
if args.used:
    listed = {row["name"]: row for row in rows}
    for entry in read_spares_used(args.used, "spares_table"):
        row = listed.get(entry["instance"])
        if row is None or row["master"] != entry["master"] or row["island"] != entry["island"]:
            fail(f"{args.used} names {entry['instance']} ({entry['master']}) of island {entry['island']}, "
                 f"which is not such a spare of {args.spares}")
        used[entry["instance"]] = entry

# islands in the order of the list, kinds in the order of their first spare
islands = {}
kinds = []
levels = {}
for row in rows:
    island = islands.setdefault(row["island"], {"unit": row["unit"], "cells": []})
    if island["unit"] != row["unit"]:
        fail(f"island {row['island']} is near both {island['unit']} and {row['unit']}")
    island["cells"].append(row)
    if row["kind"] in TIES:
        continue
    if row["kind"] not in kinds:
        kinds.append(row["kind"])
    if levels.setdefault(row["kind"], row["inputs"]) != row["inputs"]:
        fail(f"spares of kind {row['kind']} are tied both high and low")
mixes = {}
for name, island in islands.items():
    tied = sorted(row["kind"] for row in island["cells"] if row["kind"] in TIES)
    if tied != sorted(TIES):
        fail(f"island {name} has the ties {tied}, expected one of each")
    mixes[name] = tuple(sum(1 for row in island["cells"] if row["kind"] == kind) for kind in kinds)
if len(set(mixes.values())) != 1:
    fail(f"the islands hold different mixes of spares: {sorted(set(mixes.values()))}")
mix = next(iter(mixes.values()))

# named cells of each unit, by the first part of their names as flow/spares.tcl takes it
unit_cells = {island["unit"]: [] for island in islands.values() if island["unit"] != "none"}
for name, (master, x, y, width, height) in placed.items():
    found = re.match(r"(.*?[^\\])\.", name)
    unit = found and found.group(1).replace("\\", "")
    if unit in unit_cells:
        unit_cells[unit].append((x, y, x + width, y + height))
for unit, cells in unit_cells.items():
    if not cells:
        fail(f"unit {unit} has no named cell in {args.def_file}")


def distances(unit, centre):
    centre_x, centre_y = centre
    return [max(left - centre_x, 0, centre_x - right) + max(bottom - centre_y, 0, centre_y - top)
            for left, bottom, right, top in unit_cells[unit]]


def share(values):
    return sum(1 for value in values if value <= args.reach) / len(values)


for island in islands.values():
    cells = island["cells"]
    island["centre"] = (sum(row["centre"][0] for row in cells) / len(cells),
                        sum(row["centre"][1] for row in cells) / len(cells))
    island["used"] = [row for row in cells if row["name"] in used]
    if island["unit"] != "none":
        values = distances(island["unit"], island["centre"])
        island["nearest"] = min(values)
        island["share"] = share(values)

masters = {}
for row in rows:
    masters.setdefault(row["kind"], set()).add(row["master"])
spares = [row for row in rows if row["kind"] not in TIES]
grid = [name for name in islands if name.startswith("grid_")]
high = [kind.upper() for kind in kinds if levels[kind] == "high"]
low = [kind.upper() for kind in kinds if levels[kind] == "low"]
reach = f"{args.reach:g}"

lines = [f".. generated by scripts/spares_table.py from the spare list and the final DEF of {args.layout}", "",
         "Spare cells", "-----------", ""]
lines += paragraph(
    f"The layout holds {len(spares)} spare gates and flip-flops in {len(islands)} islands, so that a later fix "
    f"can be made in metal alone. There is an island beside each unit, and {len(grid)} more lie on a coarse "
    "grid over the core. The spares were placed and fixed in free sites without moving a cell of the design. "
    "A spare is named ``spare_ISLAND_KIND_N``, its island's tie cells ``spare_ISLAND_tiehi`` and "
    "``spare_ISLAND_tielo``, and their nets ``spare_ISLAND_high`` and ``spare_ISLAND_low``.")
lines += paragraph(
    f"Each island has one {series(sorted(masters['tiehi']))} and one {series(sorted(masters['tielo']))}. The inputs of {series(high)} are tied high and those "
    f"of {series(low)} low, so that the inputs that a fix leaves unused already hold the value that such a gate "
    "needs. An unused flip-flop's clock is tied low, so it never toggles. Every output of an unused spare is open, "
    "and no spare is on a scan chain. The kit has no two-input mux, so a mux is made from an AO22 and an INV of the "
    "same island. Every island holds the same spares:")
lines += [".. list-table::", "   :header-rows: 1", "", "   * - Kind", "     - Master", "     - Inputs tied",
          "     - Per island", "     - In all"]
for kind, count in zip(kinds, mix):
    lines += [f"   * - {kind.upper()}", f"     - {', '.join(sorted(masters[kind]))}", f"     - {levels[kind]}",
              f"     - {count}", f"     - {count * len(islands)}"]
lines.append("")

if used:
    kinds_used = sorted({row["kind"].upper() for row in rows if row["name"] in used})
    lines += paragraph(
        f"A metal-only change of this layout took {len(used)} of the spares ({series(kinds_used)}). A used "
        "flip-flop's clock pin is joined to a leaf of the core clock that no clock gate can stop. The used spares "
        "are counted in the last column, by kind.")
else:
    lines += paragraph("No spare of this layout is used.")

lines += paragraph(
    f"The islands below are those of {args.layout}. A centre is the mean of the centres of the island's cells, "
    "read from the layout. A grid island is listed with "
    "the unit that has the most named cells near it. The nearest cell and the share within "
    f"{reach} um count the unit's named cells (those whose instance names begin with the unit's), by the "
    "Manhattan distance from the island's centre to the nearest point of each cell, as a route would run.")
lines += [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Island",
    "     - Near unit",
    "     - Centre x, y (um)",
    "     - Nearest unit cell (um)",
    f"     - Unit cells within {reach} um",
]
if used:
    lines.append("     - Used")
for name, island in islands.items():
    lines += [f"   * - ``{name}``", f"     - ``{island['unit']}``" if island["unit"] != "none" else "     -",
              f"     - {island['centre'][0]:.1f}, {island['centre'][1]:.1f}"]
    if island["unit"] == "none":
        lines += ["     -", "     -"]
    else:
        lines += [f"     - {island['nearest']:.1f}", f"     - {island['share']:.0%}"]
    if used:
        taken = [row["kind"].upper() for row in island["used"]]
        counts = [f"{taken.count(kind)} {kind}" for kind in dict.fromkeys(taken)]
        lines.append(f"     - {', '.join(counts)}" if taken else "     -")
lines.append("")

# units that a fix from their own island would reach poorly
own = {island["unit"]: island for name, island in islands.items() if not name.startswith("grid_")}
farthest = max(own, key=lambda unit: own[unit]["nearest"])
if args.placement == "median":
    placement = ("flow/spares.tcl places a unit's island at the median x and the median y of the unit's named cells. "
                 "For a unit whose cells are spread over much of the die or lie in groups far apart, that point can be "
                 "far from all of them.")
else:
    placement = ("flow/spares.tcl places a unit's island at the unit's named cell nearest the median x and the median "
                 "y of those cells, or at its memory where the unit has no cells of its own, as the hit buffers have "
                 "none.")
lines += paragraph(
    f"{placement} The island of ``{farthest}``, at {own[farthest]['centre'][0]:.1f}, "
    f"{own[farthest]['centre'][1]:.1f} um, is {own[farthest]['nearest']:.1f} um from the nearest of the unit's "
    "cells. The islands stay where they are, since moving them would change the base layers of the layout.")
poor = sorted((unit for unit, island in own.items() if island["share"] < POOR_SHARE), key=lambda unit: own[unit]["share"])
if poor:
    lines += paragraph(
        f"A metal-only fix would reach the {len(poor)} units below poorly from their own islands, since fewer than "
        f"{POOR_SHARE:.0%} of each one's named cells lie within {reach} um of it. The table also gives the island "
        f"that has the most of the unit's cells within {reach} um, and the share of them that lie within {reach} "
        "um of any island. A fix in such a unit takes its spares from the islands nearest the nets that it joins, "
        "which are often not the unit's own.")
    if any(unit.startswith("lanes[") for unit in poor):
        lines += paragraph(
            "Placement does not keep a lane in its own column, and parts of some lanes lie in the hit buffer channel "
            "or the east region (run record *Lane regions at placement*), so each lane's cells cover much of the "
            "die and no single island reaches most of them.")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Own island, centre x, y (um)",
              "     - Nearest unit cell (um)", f"     - Within {reach} um of its island",
              "     - Island reaching the most", f"     - Within {reach} um of any island"]
    for unit in poor:
        reaches = {name: distances(unit, island["centre"]) for name, island in islands.items()}
        best = max(reaches, key=lambda name: share(reaches[name]))
        anywhere = share([min(values) for values in zip(*reaches.values())])
        island = own[unit]
        lines += [f"   * - ``{unit}``", f"     - {island['centre'][0]:.1f}, {island['centre'][1]:.1f}",
                  f"     - {island['nearest']:.1f}", f"     - {island['share']:.0%}",
                  f"     - ``{best}``, {share(reaches[best]):.0%}", f"     - {anywhere:.0%}"]
else:
    lines += paragraph(f"Every unit has at least {POOR_SHARE:.0%} of its named cells within {reach} um of its own "
                       "island.")
while lines[-1] == "":
    lines.pop()
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"spares_table: {len(spares)} spares in {len(islands)} islands, {len(used)} used, "
      f"{len(poor)} units reached poorly, written to {args.out}")
