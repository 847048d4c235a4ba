#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# A model lumps each port's wire into its pin capacitance, which the driver of
# the constraints sees whole, and interpolates its tables. Two road inputs with
# 7.6 and 8.9 fF of pin load read 3 ps off the flat timing on that account.
TOLERANCE_PS = 5.0

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist

def netlist_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start.end():end], re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            for bit in bits(name.strip(), None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    if not ports:
        raise SystemExit(f"{path}: module {top} has no ports")
    return ports


def netlist_header(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    end = text.index("endmodule", start.end())
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;]+);", text[start.end():end], re.M)
    names = []
    for declaration in declarations:
        names += [name.strip() for name in re.sub(r"^(input|output|inout)\s*(\[\d+:\d+\])?", "", declaration).split(",")]
    return declarations, names


# LEF abstract

LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "SITE", "SHAPE")


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    shapes = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in LEF_SKIPPED or line in ("UNITS", "END UNITS", "END LIBRARY", "PORT"):
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pin[keyword.lower()] = words[1]
        elif keyword == "OBS":
            pin = None
            shapes = []
            macro["obstruction_shapes"] = shapes
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and shapes is not None:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "END":
            if len(words) == 1:
                layer = None
                if pin is None:
                    shapes = None
            elif pin is not None and words[1] == pin["name"]:
                pin = None
                shapes = None
            elif words[1] != macro.get("name"):
                raise SystemExit(f"{path}:{number}: unexpected {line}")
        else:
            raise SystemExit(f"{path}:{number}: line not understood: {raw.strip()}")
    if "name" not in macro or "size" not in macro:
        raise SystemExit(f"{path}: no macro with a size")
    for layer, rect in macro.get("obstruction_shapes", []):
        macro["obstructions"].setdefault(layer, []).append(rect)
    return macro


def def_pins(path):
    """Signal pin shapes of the layout, in um from the die's lower left corner."""
    dbu = origin = None
    pins = {}
    section = False
    statement = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    origin = (int(words[2]), int(words[3]))
                elif words[:1] == ["PINS"]:
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.fullmatch(r" - (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+) \+ PORT (.*) ;", statement)
            statement = ""
            if not match:
                raise SystemExit(f"{path}:{number}: pin not understood")
            name, use, body = match.groups()
            if use != "SIGNAL":
                continue
            placed = re.fullmatch(r"((?:\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) )+)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", body)
            if not placed or dbu is None or origin is None:
                raise SystemExit(f"{path}:{number}: pin {name} not understood (one port, orientation N expected)")
            x, y = int(placed.group(2)) - origin[0], int(placed.group(3)) - origin[1]
            pins[name] = sorted(
                (layer, tuple(round(value / dbu, 6) for value in (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
                for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", placed.group(1)))
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return pins


SIDES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}


def floorplan_edges(path, width):
    """Pin patterns with their edge, span along it and layer, from the floorplan's pin commands."""
    values = {"die_right": width, "middle": width / 2}

    def number(text):
        text = re.sub(r"\[expr \{(.*)\}\]", r"\1", text)
        text = re.sub(r"\$(\w+)", lambda match: repr(values[match.group(1)]), text)
        if not re.fullmatch(r"[\d.\s+\-*/()e]+", text):
            raise ValueError(text)
        return float(eval(text))

    rules = []
    for number_line, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if line.startswith("set_io_pin_constraint"):
            match = re.fullmatch(r"set_io_pin_constraint -pin_names (?:\{([^}]*)\}|\[get_ports \{?([^}\]]*)\}?\]) "
                                 r"-region (bottom|top|left|right):(\*|.+)", line)
            if not match:
                raise SystemExit(f"{path}:{number_line}: pin constraint not understood: {line}")
            names = (match.group(1) or match.group(2)).split()
            span = None
            if match.group(4) != "*":
                low, high = re.fullmatch(r"([^-]+)-(.+)", match.group(4)).groups()
                try:
                    span = (number(low), number(high))
                except (KeyError, ValueError, SyntaxError):
                    raise SystemExit(f"{path}:{number_line}: pin region not understood: {line}")
            rules.append((names, SIDES[match.group(3)], span, None))
        elif line.startswith("place_pin "):
            match = re.fullmatch(r'place_pin -pin_name "(\w+)\\\[\$\w+\\\]" -layer (\w+) -location '
                                 r"\[list .* 0\] -force_to_die_boundary", line)
            if not match:
                raise SystemExit(f"{path}:{number_line}: pin placement not understood: {line}")
            rules.append(([f"{match.group(1)}[[]*]"], "south", None, match.group(2)))
    if not rules:
        raise SystemExit(f"{path}: no pin constraints")
    return rules


def pin_side(rects, width, height):
    touching = set()
    for left, bottom, right, top in rects:
        if math.isclose(left, 0, abs_tol=1e-6):
            touching.add("west")
        if math.isclose(right, width, abs_tol=1e-6):
            touching.add("east")
        if math.isclose(bottom, 0, abs_tol=1e-6):
            touching.add("south")
        if math.isclose(top, height, abs_tol=1e-6):
            touching.add("north")
    return " and ".join(sorted(touching)) or "inside"


def check_lef(lef, ports, layout, floorplan, floorplan_width, signal_layers, obstruction_layers, supply_layers):
    width, height = lef["size"]
    edges = floorplan_edges(floorplan, floorplan_width or width)
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    print(f"lef: macro {lef['name']}, {width} x {height} um, {len(signal_pins)} signal pins, supply {sorted(supply_pins)}")

    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing or extra:
        fail(f"lef pins against the netlist's ports: missing {missing[:8]}, not in the netlist {extra[:8]}")
    for name in sorted(set(ports) & set(signal_pins)):
        if signal_pins[name].get("direction", "").lower() != ports[name]:
            fail(f"lef pin {name} is {signal_pins[name].get('direction')}, the netlist's port {ports[name]}")

    misplaced = []
    for name, pin in sorted(signal_pins.items()):
        rule = next((rule for rule in edges if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            fail(f"the floorplan gives no edge for pin {name}")
            continue
        patterns, want, span, want_layer = rule
        layers = {layer for layer, rect in pin["shapes"]}
        if not pin["shapes"] or not layers <= set(signal_layers) or (want_layer and layers != {want_layer}):
            misplaced.append(f"{name} on {sorted(layers)}")
            continue
        rects = [rect for layer, rect in pin["shapes"]]
        side = pin_side(rects, width, height)
        if side != want:
            misplaced.append(f"{name} on the {side} edge, the floorplan gives {want}")
            continue
        if span:
            along = [(rect[0] + rect[2]) / 2 if want in ("south", "north") else (rect[1] + rect[3]) / 2 for rect in rects]
            if not all(span[0] <= value <= span[1] for value in along):
                misplaced.append(f"{name} at {along[0]:.3f} um along the {want} edge, outside {span[0]:.3f} to {span[1]:.3f}")
    if misplaced:
        fail(f"lef pins off their edge, span or layer: {len(misplaced)}: {'; '.join(misplaced[:6])}")
    else:
        print(f"lef: every signal pin on the edge and span that the floorplan gives, on {sorted({l for p in signal_pins.values() for l, r in p['shapes']})}")

    moved = []
    for name, pin in sorted(signal_pins.items()):
        shapes = sorted((layer, tuple(round(value, 6) for value in rect)) for layer, rect in pin["shapes"])
        placed = layout.get(name)
        if shapes != placed:
            moved.append(f"{name} {shapes[:1]}, the layout {placed[:1] if placed else 'has no such pin'}")
    unplaced = sorted(set(layout) - set(signal_pins))
    if moved or unplaced:
        fail(f"lef pins unlike the layout's: {len(moved)} differ: {'; '.join(moved[:4])}; missing from the lef {unplaced[:8]}")
    else:
        print(f"lef: every signal pin has the layout's shapes and layer ({len(layout)} pins)")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supply_pins.get(name)
        layers = {layer for layer, rect in pin["shapes"]} if pin else set()
        if not pin or pin.get("use") != use or layers != set(supply_layers):
            fail(f"supply pin {name}: use {pin and pin.get('use')}, layers {sorted(layers)}, expected {use} on {supply_layers}")
    if set(supply_pins) != {"VDD", "VSS"}:
        fail(f"supply pins {sorted(supply_pins)}, expected VDD and VSS")

    outline = (0.0, 0.0, width, height)
    covered = sorted(layer for layer, rects in lef["obstructions"].items() if outline in rects)
    if sorted(lef["obstructions"]) != sorted(obstruction_layers) or covered != sorted(obstruction_layers):
        fail(f"obstructions on {sorted(lef['obstructions'])} (whole outline on {covered}), expected the whole outline on {obstruction_layers}")
    else:
        print(f"lef: obstructions over the outline on {obstruction_layers[0]} to {obstruction_layers[-1]}")


# Liberty

def liberty_statements(path):
    opener = open
    if str(path).endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if line:
            yield number, line


def read_liberty(path):
    stack = []
    cells = {}
    for number, line in liberty_statements(path):
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*)"?\s*;?', line)
        if group:
            kind, name = group.groups()
            entry = {"kind": kind, "name": name, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(entry)
            stack.append(entry)
            if kind == "cell":
                cells[name] = entry
        elif line == "}":
            if not stack:
                raise SystemExit(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple and stack:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip()
        elif re.fullmatch(r'\w+\s*\(.*\)\s*;?', line) and stack:
            continue
        else:
            raise SystemExit(f"{path}:{number}: line not understood: {line[:80]}")
    if stack:
        raise SystemExit(f"{path}: file ends inside group {stack[-1]['kind']}")
    return cells


def liberty_pins(cell):
    pins = {}

    def walk(group):
        for child in group["children"]:
            if child["kind"] == "pin":
                pins[child["name"]] = child
            elif child["kind"] == "bus":
                walk(child)
    walk(cell)
    return pins


def check_liberty(path, top, ports):
    cells = read_liberty(path)
    if list(cells) != [top]:
        fail(f"{path}: cells {list(cells)}, expected {top} alone")
        return None
    pins = liberty_pins(cells[top])
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(f"{path}: pins against the netlist's ports: missing {missing[:8]}, not in the netlist {extra[:8]}")
    wrong = [f"{name} {pins[name]['attributes'].get('direction')}" for name in sorted(set(pins) & set(ports))
             if pins[name]["attributes"].get("direction") != ports[name]]
    if wrong:
        fail(f"{path}: directions unlike the netlist's: {wrong[:8]}")
    clocks = [name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"]
    insertion = {}
    for name in clocks:
        for timing in pins[name]["children"]:
            kind = timing["attributes"].get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                insertion[kind] = timing
    if not missing and not extra and not wrong:
        print(f"{path}: {len(pins)} pins with the netlist's directions, clock pins {clocks}, "
              f"insertion given: {'yes' if len(insertion) == 2 else 'NO'}")
    if len(insertion) != 2:
        fail(f"{path}: no min_clock_tree_path and max_clock_tree_path on the clock pin")
    return clocks


# timing

COLUMNS = ("slack", "arrival", "capture")


def read_slacks(path):
    """Port: direction, then slack, arrival and capture clock arrival of each check and data edge in the header."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise SystemExit(f"{path}: empty")
    header = lines[0].split("\t")
    groups = header[2:]
    if header[:2] != ["port", "direction"] or not groups:
        raise SystemExit(f"{path}:1: header not understood: {lines[0]}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 + 3 * len(groups):
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
        slacks[fields[0]] = {"direction": fields[1]}
        for index, group in enumerate(groups):
            slacks[fields[0]][group] = dict(zip(COLUMNS, fields[2 + 3 * index:5 + 3 * index]))
    if not slacks:
        raise SystemExit(f"{path}: no ports")
    return slacks


def sdc_commands(path):
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


PASSED = ("create_clock", "set_propagated_clock", "set_max_delay", "set_min_delay", "set_false_path",
          "set_case_analysis", "set_driving_cell", "set_load", "set_max_transition", "set_max_capacitance",
          "set_max_fanout", "set_clock_transition")


def wrapper_sdc(flat_sdc, references, flat, instance):
    """Constraints of the wrapper, and the clocks and ports bounded without clock latency."""
    out = []
    clocks = []
    periods = {}
    uncertainty = {}
    unlatched = set()
    for line in sdc_commands(flat_sdc):
        command = line.split()[0]
        words = line.split()
        if command == "current_design":
            continue
        if command == "set_input_delay":
            # the budget counts from a register's clock arrival, which the
            # wrapper's ideal clock lacks, so the arrival is added to it
            reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
            if reference:
                if ("-min" in words) == ("-max" in words):
                    raise SystemExit(f"{flat_sdc}: a delay with a reference pin needs -min or -max: {line}")
                early, late = references[reference.group(1)]
                delay = float(words[1]) + (early if "-min" in words else late)
                line = f"{command} {delay:.6f} " + " ".join(line[:reference.start()].split()[2:]) + line[reference.end():]
            out.append(line)
        elif command == "set_output_delay":
            # An output is held to the flat run's required time itself, since the
            # reference register's capture arrival depends on the check.
            match = re.fullmatch(r"set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
                                 r"(?:-reference_pin \[get_pins \{[^}]+\}\] )?\[get_ports \{([^}\s]+)\}\]", line)
            if not match or match.group(1) not in periods or match.group(3) not in flat:
                raise SystemExit(f"{flat_sdc}: output delay not understood: {line[:120]}")
            clock, bound, port = match.groups()
            side = "setup" if bound == "-max" else "hold"
            path = next((flat[port][f"{side}_{edge}"] for edge in ("rise", "fall")
                         if flat[port][f"{side}_{edge}"]["slack"] != "INF"), None)
            if path is None:
                raise SystemExit(f"{flat_sdc}: {port} has a budget but no {side} path in the flat run")
            if side == "setup":
                required = float(path["slack"]) + float(path["arrival"])
                delay = periods[clock] - uncertainty[(clock, "setup")] - required
            else:
                required = float(path["arrival"]) - float(path["slack"])
                delay = uncertainty[(clock, "hold")] - required
            out.append(f"set_output_delay {delay:.6f} -clock [get_clocks {{{clock}}}] {bound} -add_delay [get_ports {{{port}}}]")
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
            if not match:
                raise SystemExit(f"{flat_sdc}: uncertainty not understood: {line}")
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            out.append(line)
        elif command == "create_generated_clock":
            # The model has one clock pin, and a clock made on it would stop the
            # master there, so the divided clock is set on the wrapper's port
            # with the edges of its master.
            match = re.fullmatch(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] "
                                 r"-master_clock \[get_clocks \{(\S+)\}\] (?:-edges \{(\d+) (\d+) (\d+)\}|-divide_by (\d+)) "
                                 r"\[get_pins \{[^}]+\}\]", line)
            if not match or match.group(3) not in periods:
                raise SystemExit(f"{flat_sdc}: generated clock not understood: {line}")
            name, source, master = match.group(1, 2, 3)
            period = periods[master]
            edges = [1, 1 + int(match.group(7)), 1 + 2 * int(match.group(7))] if match.group(7) else map(int, match.group(4, 5, 6))
            times = [(edge - 1) // 2 * period + (edge - 1) % 2 * period / 2 for edge in edges]
            out.append(f"create_clock -name {name} -period {times[2] - times[0]:.6f} "
                       f"-waveform {{{times[0]:.6f} {times[1]:.6f}}} -add [get_ports {{{source}}}]")
            clocks.append(name)
            periods[name] = times[2] - times[0]
        elif command == "set_timing_derate":
            # Derates on library cells concern the block's memories, which the
            # model carries. The others stay for the wrapper's drivers, and the
            # model's instance is exempted below, as the top must exempt it.
            if "get_lib_cells" not in line:
                out.append(line)
        elif command in PASSED:
            out.append(line)
            if command == "create_clock":
                match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) \[get_ports \{\S+\}\]", line)
                if not match:
                    raise SystemExit(f"{flat_sdc}: clock not understood: {line}")
                clocks.append(match.group(1))
                periods[match.group(1)] = float(match.group(2))
            if command == "set_max_delay" and "-ignore_clock_latency" in words:
                unlatched |= set(re.findall(r"-from \[get_ports \{([^}]+)\}\]", line))
        else:
            raise SystemExit(f"{flat_sdc}: command not understood: {line[:100]}")

    for side in ("early", "late"):
        out.append(f"set_timing_derate -{side} -cell_delay 1.0 [get_cells {{{instance}}}]")

    # Every clock reaches the model's one clock pin, so each port is held to the
    # clock that its budget names, as in the block.
    for launch in clocks:
        for capture in clocks:
            if launch != capture:
                out.append(f"set_false_path -from [get_clocks {launch}] -to [get_clocks {capture}]")
    return "\n".join(out) + "\n", clocks, unlatched


def flat_clock_ports(flat_sdc):
    names = set()
    for line in sdc_commands(flat_sdc):
        if line.startswith("create_clock"):
            names |= set(re.findall(r"get_ports \{([^}]+)\}", line))
    return names


def compare(corner, flat, no_crpr, wrapper, ports, clock_ports, unlatched):
    """Port slacks of the model against the flat run without reconvergence credit; positive is optimistic."""
    optimistic = (0.0, "")
    pessimistic = (0.0, "")
    credit = {"setup": 0.0, "hold": 0.0}
    mismatched = []
    compared = unconstrained = 0
    for name in sorted(ports):
        if name not in flat or name not in no_crpr or name not in wrapper:
            fail(f"{corner}: port {name} missing from the {'wrapper' if name not in wrapper else 'flat'} timing")
            continue
        if name in clock_ports:
            continue
        for side in ("setup", "hold"):
            plain_worst = None
            for edge in ("rise", "fall"):
                group = f"{side}_{edge}"
                plain, model = no_crpr[name][group]["slack"], wrapper[name][group]["slack"]
                if plain == "INF" and model == "INF":
                    unconstrained += 1
                    continue
                if "INF" in (plain, model):
                    mismatched.append(f"{name} {group} flat {plain}, model {model}")
                    continue
                plain, model = float(plain), float(model)
                # A bound without clock latency is met in the model against its
                # setup arc, which counts the capture register's clock arrival.
                if name in unlatched and side == "setup":
                    capture = no_crpr[name][group]["capture"]
                    if capture == "-":
                        raise SystemExit(f"{corner}: no capture clock arrival for {name}")
                    model -= float(capture)
                compared += 1
                plain_worst = plain if plain_worst is None else min(plain_worst, plain)
                difference = model - plain
                if difference > optimistic[0]:
                    optimistic = (difference, f"{name} {group}")
                if -difference > pessimistic[0]:
                    pessimistic = (-difference, f"{name} {group}")
                if abs(difference) > TOLERANCE_PS:
                    mismatched.append(f"{name} {group} flat {plain:.1f}, model {model:.1f} ps")
            full = flat[name][f"{side}_both"]["slack"]
            if plain_worst is not None and full != "INF":
                credit[side] = max(credit[side], float(full) - plain_worst)
    print(f"timing {corner}: {compared} port slacks compared (each check and data edge), {unconstrained} "
          f"unconstrained in both; the model is at most {optimistic[0]:.2f} ps optimistic ({optimistic[1] or 'none'}) "
          f"and {pessimistic[0]:.2f} ps pessimistic ({pessimistic[1] or 'none'}), tolerance {TOLERANCE_PS} ps; "
          f"reconvergence credit of the flat run left out: up to {credit['setup']:.1f} ps setup, "
          f"{credit['hold']:.1f} ps hold")
    if not compared:
        fail(f"{corner}: no port slack compared")
    if mismatched:
        fail(f"{corner}: {len(mismatched)} port slacks differ from the flat timing: {'; '.join(mismatched[:6])}")


def run_timer(command, step, out, name, **settings):
    """One session of check_views.tcl; its log, or None where it failed."""
    environment = dict(os.environ, CHECK_STEP=step, CHECK_OUT=str(out), **settings)
    script = Path(__file__).with_name("check_views.tcl")
    with open(f"{out}.log", "w") as log:
        status = subprocess.run(shlex.split(command) + [str(script)], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600).returncode
    text = Path(f"{out}.log").read_text()
    error = re.search(r"^(Error|\[ERROR).*$", text, re.M)
    if status != 0 or error:
        fail(f"{name}: the {step} timing run failed (exit {status}): {error.group(0) if error else 'see ' + str(out) + '.log'}")
        return None
    return text


def check_timing(view, liberty, cells, args, ports):
    corner = view.split("_")[-1]
    flat_base = Path(args.flat) / f"flat_{view}"
    for suffix in (".sdc", ".tsv", "_no_crpr.tsv", "_references.tsv"):
        if not Path(f"{flat_base}{suffix}").is_file():
            raise SystemExit(f"{flat_base}{suffix}: missing, the flat run did not finish")
    references = {}
    for line in Path(f"{flat_base}_references.tsv").read_text().splitlines():
        name, early, late = line.split("\t")
        references[name] = (float(early), float(late))
    if not references:
        raise SystemExit(f"{flat_base}_references.tsv: empty")
    flat, no_crpr = read_slacks(f"{flat_base}.tsv"), read_slacks(f"{flat_base}_no_crpr.tsv")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"wrapper_{view}"
    declarations, names = netlist_header(args.netlist, args.top)
    connections = ",\n  ".join(f".{name}({name})" for name in names)
    body = "\n".join(f"  {declaration};" for declaration in declarations)
    instance = f"u_{args.top}"
    Path(f"{wrapper}.v").write_text(
        f"module {args.top}_wrapper ({', '.join(names)});\n{body}\n"
        f"{args.top} {instance} (\n  {connections});\nendmodule\n")
    constraints, clocks, unlatched = wrapper_sdc(f"{flat_base}.sdc", references, no_crpr, instance)
    Path(f"{wrapper}.sdc").write_text(constraints)

    if run_timer(args.timer, "wrapper", wrapper, view, CHECK_CORNER=corner, CHECK_CELLS=cells, CHECK_LIBERTY=liberty,
                 CHECK_WRAPPER=str(wrapper), CHECK_TOP=f"{args.top}_wrapper") is None:
        return
    if not Path(f"{wrapper}.tsv").is_file():
        raise SystemExit(f"{view}: the wrapper's timing run wrote no slacks, see {wrapper}.log")
    compare(view, flat, no_crpr, read_slacks(f"{wrapper}.tsv"), ports,
            flat_clock_ports(f"{flat_base}.sdc"), unlatched)


# standalone constraints

def check_sdc(view, path, args):
    """A shipped constraints file read alone gives the constraints that the flat run took from the mode's file."""
    corner = view.split("_")[-1]
    text = Path(path).read_text()
    sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
    helper = sorted(set(re.findall(r"\b(at_mean_arrival|mean_clock_arrival)\b", text)))
    if sourced or helper:
        fail(f"{path}: sources {sourced} and calls {helper}, so it does not stand alone")

    resolved = Path(args.flat) / f"flat_{view}.sdc"
    if not resolved.is_file():
        raise SystemExit(f"{resolved}: missing, the flat run of {view} did not finish")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    out = Path(args.work) / f"readback_{view}"
    Path(f"{out}.sdc").unlink(missing_ok=True)
    Path(f"{out}_untimed.tsv").unlink(missing_ok=True)
    log = run_timer(args.sdc_timer, "sdc", out, f"{path}", CHECK_CORNER=corner, CHECK_DEF=args.layout,
                    CHECK_SDC=str(Path(path).resolve()))
    if log is None:
        return
    counts = re.search(r"^registers: (\d+) clocked, (\d+) untimed, (\d+) spares off the clock$", log, re.M)
    if not counts or not Path(f"{out}_untimed.tsv").is_file():
        raise SystemExit(f"{path}: the timing run gave no count of clocked registers, see {out}.log")
    clocked, untimed, spares = map(int, counts.groups())
    rows = Path(f"{out}_untimed.tsv").read_text().splitlines()[1:]
    if clocked == 0 or untimed or len(rows) != untimed:
        fail(f"{path}: read alone it leaves {untimed} registers untimed (no rising clock edge at their clock pin) "
             f"and clocks {clocked}: {'; '.join(row.split(chr(9))[0] for row in rows[:3])}")
    else:
        print(f"{path}: read alone it clocks every register and memory, {clocked}, with {spares} unused spares off the clock")
    written = Path(f"{out}.sdc").read_text().splitlines()
    wanted = resolved.read_text().splitlines()
    missing = [line for line in wanted if line not in set(written)]
    extra = [line for line in written if line not in set(wanted)]
    if missing or extra:
        fail(f"{path}: read alone it differs from the flat run's reading in {len(missing)} and {len(extra)} lines: "
             f"{'; '.join((missing + extra)[:3])}")
    else:
        print(f"{path}: read alone with the helper refused, it gives the {len(written)} lines of the flat run's reading")


def pairs(items, name):
    found = {}
    for item in items:
        if "=" not in item:
            raise SystemExit(f"--{name} {item}: VIEW=FILE expected")
        view, path = item.split("=", 1)
        found[view] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off views with the netlist, the floorplan and the flat timing")
    parser.add_argument("--top")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--layout", required=True, help="the final DEF, with the pins as placed")
    parser.add_argument("--liberty", action="append", default=[], metavar="VIEW=FILE", help="VIEW is MODE_CORNER")
    parser.add_argument("--cells", action="append", default=[], metavar="VIEW=FILE",
                        help="the kit's Liberty with the constraints' driving cell")
    parser.add_argument("--sdc", action="append", default=[], metavar="VIEW=FILE", help="shipped constraints")
    parser.add_argument("--floorplan", help="the floorplan script with the pin constraints")
    parser.add_argument("--floorplan-width", type=float,
                        help="the die width (um) for which the floorplan's pin spans are read, the LEF's if not given")
    parser.add_argument("--signal-layers", nargs="+")
    parser.add_argument("--obstruction-layers", nargs="+")
    parser.add_argument("--supply-layers", nargs="+")
    parser.add_argument("--flat", required=True, help="folder of the flat runs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--sdc-timer", required=True, help="the same, for a timer that reads the layout")
    args = parser.parse_args()

    liberties, cells, constraints = pairs(args.liberty, "liberty"), pairs(args.cells, "cells"), pairs(args.sdc, "sdc")
    if set(liberties) != set(cells):
        raise SystemExit("give --liberty and --cells for the same views")
    views = args.lef or liberties
    if views and None in (args.top, args.netlist, args.lef, args.floorplan, args.signal_layers,
                          args.obstruction_layers, args.supply_layers) or not (views or constraints):
        raise SystemExit("give the netlist, the LEF and the Liberty views with their settings, or shipped constraints alone")

    if views:
        ports = netlist_ports(args.netlist, args.top)
        print(f"netlist: {len(ports)} ports")
        check_lef(read_lef(args.lef), ports, def_pins(args.layout), args.floorplan, args.floorplan_width, args.signal_layers,
                  args.obstruction_layers, args.supply_layers)
        for view, liberty in liberties.items():
            if check_liberty(liberty, args.top, ports):
                check_timing(view, liberty, cells[view], args, ports)
    else:
        print("shipped constraints alone; the LEF and Liberty views are not checked")
    for view, path in constraints.items():
        check_sdc(view, path, args)

    print(f"VIEWS {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
