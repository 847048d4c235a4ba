#!/usr/bin/env python3
"""Scan chain wiring of a routed DEF, and what an ECO's splices cost against
local ones.

  scan_splices.py hops DEF > HOPS_TSV
  scan_splices.py report HOPS_BEFORE HOPS_AFTER [--shift-timing DIR]
  scan_splices.py longest HOPS_TSV [--limit UM]

A hop runs from a scan input or a flop's QN, through the buffers and inverters
of the shift path, to the next flop's SI or a scan output, and takes one row a
net. The report compares the layout after a change with the one before it:
the nets that the change put on the chains, and the chains that splicing each
new flop ahead of the nearest flop of any chain would have given. DIR holds
sign-off's shift-mode timing, one folder a corner. Longest fails where a hop,
as the Manhattan distance from pin to pin through its buffers, is longer than
the limit.
"""
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

from signoff_slacks import read_slacks

PASS_CELL = re.compile(r"(BUF|HB|INV)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def route_length(routing):
    """Length of the wires of a ROUTED statement, vias and patches left out."""
    length = 0
    for part in re.split(r"\bNEW\b", routing):
        part = re.sub(r"\bRECT\s*\([^)]*\)", "", part)
        part = re.sub(r"\bVIRTUAL\s*\([^)]*\)", "", part)
        x = y = None
        for found in POINT.finditer(part):
            next_x = x if found.group(1) == "*" else int(found.group(1))
            next_y = y if found.group(2) == "*" else int(found.group(2))
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length


def route_parts(statement):
    found = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", statement)
    if not found:
        return statement, ""
    return statement[:found.start()], statement[found.end():]


def read_def(path):
    units = None
    places = {}
    masters = {}
    pins = {}
    nets = {}
    section = None
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            word = line.split()[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            elif word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                body = []
                for inner in lines:
                    if inner.startswith("END " + word):
                        break
                    body.append(inner)
                for statement in statements(body):
                    if not statement.startswith("- "):
                        continue
                    name = statement.split()[1].replace("\\", "")
                    if section == "COMPONENTS":
                        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        if found:
                            places[name] = (int(found.group(1)), int(found.group(2)))
                            masters[name] = statement.split()[2]
                    elif section == "PINS":
                        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        if found:
                            pins[name] = (int(found.group(1)), int(found.group(2)))
                    else:
                        head, routing = route_parts(statement)
                        members = [tuple(member.replace("\\", "").split())
                                   for member in re.findall(r"\(\s*([^()*]+?)\s*\)", head.split("+")[0])]
                        nets[name] = (members, route_length(routing))
    if units is None or not places or not nets:
        sys.exit(f"{path}: no UNITS, COMPONENTS or NETS")
    return units, places, masters, pins, nets


def hops(path):
    units, places, masters, pins, nets = read_def(path)
    net_of = {}
    for name, (members, _) in nets.items():
        for member in members:
            net_of[member] = name

    def place(name):
        x, y = pins[name] if name in pins else places[name]
        return x / units, y / units

    def next_stop(start):
        # breadth first from the net, keeping the way back to it
        came = {start: None}
        queue = [start]
        while queue:
            net = queue.pop(0)
            for member in nets[net][0]:
                if member[0] == "PIN" and member[1].startswith("scan_out"):
                    return member[1], walk(came, net, member[1])
                if member[0] == "PIN" or len(member) != 2:
                    continue
                cell, pin = member
                if pin == "SI":
                    return cell, walk(came, net, cell)
                if PASS_CELL.match(masters[cell]) and pin == "A" and (cell, "Y") in net_of:
                    after = net_of[(cell, "Y")]
                    if after not in came:
                        came[after] = (net, cell)
                        queue.append(after)
        sys.exit(f"{path}: the scan path from net {start} reaches no SI pin or scan output")

    def walk(came, net, load):
        steps = [(net, load)]
        while came[net] is not None:
            net, cell = came[net]
            steps.insert(0, (net, cell))
        return steps

    print("\t".join(["chain", "hop", "driver", "driver_x", "driver_y", "load", "load_x", "load_y",
                     "net", "length_um", "loads", "net_driver", "net_driver_x", "net_driver_y",
                     "net_load", "net_load_x", "net_load_y"]))
    chains = sorted(int(name[8:-1]) for name in pins if re.fullmatch(r"scan_in\[\d+\]", name))
    if not chains:
        sys.exit(f"{path}: no scan_in ports")
    for chain in chains:
        driver = f"scan_in[{chain}]"
        net = net_of[("PIN", driver)]
        hop = 0
        while True:
            load, steps = next_stop(net)
            net_driver = driver
            for step_net, step_load in steps:
                print("\t".join(str(value) for value in [
                    chain, hop, driver, *place(driver), load, *place(load),
                    step_net, nets[step_net][1] / units, len(nets[step_net][0]) - 1, net_driver, *place(net_driver),
                    step_load, *place(step_load)]))
                net_driver = step_load
            if load.startswith("scan_out"):
                if load != f"scan_out[{chain}]":
                    sys.exit(f"{path}: chain {chain} ends at {load}")
                break
            driver = load
            net = net_of[(load, "QN")]
            hop += 1


def read_hops(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: expected {len(header)} fields")
            row = dict(zip(header, fields))
            for key in ("chain", "hop", "loads"):
                row[key] = int(row[key])
            for key in ("driver_x", "driver_y", "load_x", "load_y", "length_um",
                        "net_driver_x", "net_driver_y", "net_load_x", "net_load_y"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no hops")
    return rows


def chains_of(rows):
    """Each chain as its list of flops from the scan input, and every cell's place."""
    members = defaultdict(dict)
    places = {}
    for row in rows:
        members[row["chain"]][row["hop"]] = row["load"]
        places[row["driver"]] = (row["driver_x"], row["driver_y"])
        places[row["load"]] = (row["load_x"], row["load_y"])
        places[row["net_driver"]] = (row["net_driver_x"], row["net_driver_y"])
        places[row["net_load"]] = (row["net_load_x"], row["net_load_y"])
    chains = {}
    for chain, loads in members.items():
        chains[chain] = [loads[hop] for hop in sorted(loads)][:-1]
    return chains, places


def distance(places, first, second):
    return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])


def chain_distance(chain, flops, places):
    stops = [f"scan_in[{chain}]"] + flops + [f"scan_out[{chain}]"]
    return sum(distance(places, stops[index], stops[index + 1]) for index in range(len(stops) - 1))


def report(before_path, after_path, timing_dir):
    before_rows = read_hops(before_path)
    after_rows = read_hops(after_path)
    before, _ = chains_of(before_rows)
    after, places = chains_of(after_rows)
    old_flops = {flop for flops in before.values() for flop in flops}
    new_flops = [flop for flops in after.values() for flop in flops if flop not in old_flops]

    # nets that the change put on the chains: new, or driving another cell than before
    known = {(row["net"], row["net_driver"], row["net_load"]) for row in before_rows}
    added = [row for row in after_rows if (row["net"], row["net_driver"], row["net_load"]) not in known]
    print(f"chains {len(after)}, flops {len(old_flops)} before and {sum(map(len, after.values()))} after, "
          f"{len(new_flops)} new")
    lengths = sorted(row["length_um"] for row in added)
    quartiles = statistics.quantiles(lengths, n=4)
    print(f"scan nets added or rejoined by the change: {len(added)}, routed {sum(lengths):.1f} um in all")
    print(f"  length: shortest {lengths[0]:.1f}, quartiles {quartiles[0]:.1f}, {quartiles[1]:.1f}, "
          f"{quartiles[2]:.1f}, longest {lengths[-1]:.1f} um")
    bounds = [0, 10, 25, 50, 100, float("inf")]
    print("  " + ", ".join(f"{sum(low <= length < high for length in lengths)} from {low} um"
                           for low, high in zip(bounds, bounds[1:])))
    shared = [row for row in added if row["loads"] > 1]
    print(f"  {len(shared)} of them also feed logic ({sum(row['length_um'] for row in shared):.1f} um)")
    print(f"{'net':16s} {'routed um':>9s} {'loads':>5s} {'span um':>8s}  driver -> scan load")
    for row in sorted(added, key=lambda row: -row["length_um"])[:12]:
        span = distance(places, row["net_driver"], row["net_load"])
        print(f"{row['net']:16s} {row['length_um']:9.1f} {row['loads']:5d} {span:8.1f}  "
              f"{row['net_driver']} -> {row['net_load']}")

    def hop_cells(rows):
        return {cell for row in rows for cell in (row["net_driver"], row["net_load"])}

    repeaters = hop_cells(after_rows) - hop_cells(before_rows) - set(new_flops)
    print(f"  buffers and inverters new on the chains: {len(repeaters)}")

    # hops that now start or end at a new flop, flop to flop
    spliced = {(row["chain"], row["hop"]) for row in after_rows
               if row["driver"] in new_flops or row["load"] in new_flops}
    hop_rows = defaultdict(list)
    for row in after_rows:
        if (row["chain"], row["hop"]) in spliced:
            hop_rows[(row["chain"], row["hop"])].append(row)
    spans = [distance(places, rows[0]["driver"], rows[0]["load"]) for rows in hop_rows.values()]
    print(f"hops into or out of new flops: {len(hop_rows)}, span from flop to flop median "
          f"{statistics.median(spans):.1f} um, longest {max(spans):.1f} um")
    for rows in sorted(hop_rows.values(), key=lambda rows: -distance(places, rows[0]["driver"], rows[0]["load"]))[:3]:
        print(f"  {distance(places, rows[0]['driver'], rows[0]['load']):6.1f} um span, "
              f"{sum(row['length_um'] for row in rows):6.1f} um routed in {len(rows)} nets: "
              f"{rows[0]['driver']} -> {rows[0]['load']} (chain {rows[0]['chain']})")

    # the chains as spliced, and with each new flop ahead of the nearest old flop of any chain
    lengths_after = [len(flops) for flops in after.values()]
    pairs = sorted((distance(places, flop, old), flop, old) for flop in new_flops for old in old_flops)
    local = {chain: list(flops) for chain, flops in before.items()}
    chain_of = {flop: chain for chain, flops in before.items() for flop in flops}
    taken = set()
    placed = set()
    for _, flop, old in pairs:
        if flop in placed or old in taken:
            continue
        flops = local[chain_of[old]]
        flops.insert(flops.index(old), flop)
        taken.add(old)
        placed.add(flop)
    lengths_local = [len(flops) for flops in local.values()]
    spans_before = {chain: chain_distance(chain, flops, places) for chain, flops in before.items()}
    cost_after = {chain: chain_distance(chain, flops, places) - spans_before[chain] for chain, flops in after.items()}
    cost_local = {chain: chain_distance(chain, flops, places) - spans_before[chain] for chain, flops in local.items()}
    longest_after = max(distance(places, rows[0]["driver"], rows[0]["load"]) for rows in hop_rows.values())
    local_spans = []
    for chain, flops in local.items():
        stops = [f"scan_in[{chain}]"] + flops + [f"scan_out[{chain}]"]
        for index, stop in enumerate(stops[1:-1], 1):
            if stop in new_flops:
                local_spans += [distance(places, stops[index - 1], stop), distance(places, stop, stops[index + 1])]
    print()
    print(f"{'':34s} {'as spliced':>12s} {'local':>12s}")
    print(f"{'chain lengths (flops)':34s} {min(lengths_after):5d} to {max(lengths_after):4d} "
          f"{min(lengths_local):5d} to {max(lengths_local):4d}")
    print(f"{'shift cycles to load every chain':34s} {max(lengths_after):12d} {max(lengths_local):12d}")
    print(f"{'added span, driver to load (um)':34s} {sum(cost_after.values()):12.1f} {sum(cost_local.values()):12.1f}")
    print(f"{'longest hop at a new flop (um)':34s} {longest_after:12.1f} {max(local_spans):12.1f}")
    print("new flops by chain, as spliced and local:")
    for chain in sorted(after):
        print(f"  chain {chain:2d}: {len(after[chain]) - len(before[chain]):3d} "
              f"{len(local[chain]) - len(before[chain]):4d}")

    if timing_dir:
        ends = sorted({row["load"] if row["load"].startswith("scan_out") else row["load"] + "/SI" for row in added})
        print()
        print(f"shift-mode slack at the {len(ends)} ends of those nets (ps):")
        for corner in sorted(os.listdir(timing_dir)):
            slacks = read_slacks(os.path.join(timing_dir, corner, "sta.tsv"))
            missing = [end for end in ends if ("max", end) not in slacks or ("min", end) not in slacks]
            if missing:
                sys.exit(f"{corner}: no slack for {len(missing)} ends, first {missing[0]}")
            setup = min(ends, key=lambda end: slacks[("max", end)][0])
            holds = sorted(ends, key=lambda end: slacks[("min", end)][0])
            print(f"  {corner}: setup worst {slacks[('max', setup)][0]:.1f} at {setup}; hold worst "
                  f"{slacks[('min', holds[0])][0]:.1f} at {holds[0]} from {slacks[('min', holds[0])][1]}, "
                  f"median {statistics.median(slacks[('min', end)][0] for end in ends):.1f}")


def longest(path, limit):
    lengths = defaultdict(float)
    ends = {}
    for row in read_hops(path):
        key = (row["chain"], row["hop"])
        lengths[key] += abs(row["net_load_x"] - row["net_driver_x"]) + abs(row["net_load_y"] - row["net_driver_y"])
        ends[key] = (row["driver"], row["load"])
    over = sorted((key for key in lengths if lengths[key] > limit), key=lambda key: -lengths[key])
    print(f"{len(lengths)} hops on {len({chain for chain, _ in lengths})} chains, "
          f"{len(over)} longer than {limit:g} um")
    for key in sorted(lengths, key=lambda key: -lengths[key])[:5]:
        print(f"  chain {key[0]} hop {key[1]}: {lengths[key]:.1f} um, {ends[key][0]} -> {ends[key][1]}")
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["hops", "report", "longest"])
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--shift-timing")
    parser.add_argument("--limit", type=float, default=100.0)
    arguments = parser.parse_args()
    if arguments.action == "longest":
        if len(arguments.inputs) != 1:
            parser.error("longest takes one table of hops")
        sys.exit(longest(arguments.inputs[0], arguments.limit))
    if arguments.action == "hops":
        if len(arguments.inputs) != 1:
            parser.error("hops takes one DEF")
        hops(arguments.inputs[0])
    else:
        if len(arguments.inputs) != 2:
            parser.error("report takes the hops before and after the change")
        report(*arguments.inputs, arguments.shift_timing)


if __name__ == "__main__":
    main()
