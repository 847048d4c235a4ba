#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

from spares_used import read_spares_used

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a gate netlist and write simulation models of its kit cells")
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files (.lib or .lib.gz)")
parser.add_argument("--macro-model", nargs="*", default=[], help="Verilog models of the macros")
parser.add_argument("--synchronizer", nargs="*", default=[],
                    help="instance names of the reset synchronizers, whose flip-flops stay off the chains")
parser.add_argument("--spare", nargs="*", default=[],
                    help="name prefixes of spare flip-flops, which stay off the chains")
parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change took (spares_used.tsv)")
parser.add_argument("--chains", required=True, help="chain table for the testbench")
parser.add_argument("--models", required=True, help="cell models to write")
parser.add_argument("--order", help="flip-flops of each chain from scan-in to scan-out, one line a chain")
parser.add_argument("--scan-in-pin", default="SI")
parser.add_argument("--scan-enable-pin", default="SE")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan_chains: {message}")


# boolean expressions of Liberty: ! and ' invert, ^ xor, * & and a space and, + | or
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                fail(f"unbalanced expression: {text}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            fail(f"unexpected {value!r} in expression: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, exclusive())
            elif kind in ("var", "const") or (kind == "op" and value in "!("):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"trailing text in expression: {text}")
    return tree


def verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        inner = verilog(node[1])
        return f"~({inner})" if node[1][0] == "not" else f"~{inner}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Liberty: only the groups and attributes that define logic are read, and each
# attribute belongs to the last group opened
LIBERTY_TOKEN = re.compile(
    r"\b(?:(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{"
    r"|(direction|function|state_function|next_state|clocked_on|clear|preset|clear_preset_var[12]"
    r"|data_in|enable|clock_gating_integrated_cell|clock_gate_(?:clock|enable|test|out)_pin)"
    r"\s*:\s*(\"[^\"]*\"|[^;]*);)")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            name = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", text[begin:begin + 200]).group(1)
            if name not in wanted or name in cells:
                continue
            cell = {"pins": {}, "ff": None, "latch": None, "gating": None}
            target = cell
            for match in LIBERTY_TOKEN.finditer(text, begin, end):
                group, group_args, attribute, value = match.groups()
                if group == "cell":
                    target = cell
                elif group == "pin":
                    target = cell["pins"].setdefault(group_args.strip().strip('"'), {})
                elif group in ("ff", "latch"):
                    target = {"state": [word.strip().strip('"') for word in group_args.split(",")]}
                    cell[group] = target
                elif group == "statetable":
                    target = {}
                elif attribute == "clock_gating_integrated_cell":
                    cell["gating"] = value.strip().strip('"')
                else:
                    target[attribute] = value.strip().strip('"')
            cells[name] = cell
    return cells


# netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    instances = []
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for chunk in body.split(";"):
        words = chunk.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = statement.match(chunk.strip() + ";")
        if not match:
            fail(f"unparsed statement in {path}: {chunk.strip()[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        found = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", connections)
        if len(found) != len(re.findall(r"\.\w+\s*\(", connections)):
            fail(f"unparsed connection of {name} in {path}")
        for pin, net in found:
            if net.startswith("{"):
                pins[pin] = [bit.strip() for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = [net]
        instances.append((cell, name.lstrip("\\"), pins))
    return module.group(1), ports, assigns, instances


def model_ports(paths):
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for name, header in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*?)(?=\b(?:input|output|inout)\b|$)",
                                               header, re.S):
                for word in re.sub(r"\[[^\]]*\]", " ", names).replace(",", " ").split():
                    if word not in ("reg", "wire", "logic", "signed"):
                        directions[word] = direction
            ports[name] = directions
    return ports


_, ports, assigns, instances = read_netlist(args.netlist)
used = {cell for cell, _, _ in instances}
macros = model_ports(args.macro_model)
library = read_liberty(args.liberty, used - set(macros))

# models of the kit cells
models = [f"// cell models written by scripts/scan_chains.py from the kit's Liberty for {Path(args.netlist).name}"]
physical = []
for name in sorted(used - set(macros)):
    cell = library.get(name)
    if cell is None:
        if any(pins for cell_name, _, pins in instances if cell_name == name):
            fail(f"{name} has no Liberty function and no model")
        physical.append(name)
        models.append(f"module {name};\nendmodule")
        continue
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {data['direction']} {pin};" for pin, data in pins.items()]
    if cell["gating"]:
        if cell["gating"] not in ("latch_posedge_precontrol", "latch_posedge"):
            fail(f"{name}: clock gate of kind {cell['gating']} is not modelled")
        role = {key: pin for pin, data in cell["pins"].items() for key in data if key.startswith("clock_gate_")}
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enable_latched;",
                  f"  always @(*) if (!{clock}) enable_latched = {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;"]
    elif cell["ff"] or cell["latch"]:
        group = cell["ff"] or cell["latch"]
        state, state_n = group["state"]
        lines.append(f"  reg {state}, {state_n};")
        clear = verilog(parse_expression(group["clear"])) if "clear" in group else None
        preset = verilog(parse_expression(group["preset"])) if "preset" in group else None
        levels = {"L": ("1'b0", "1'b0"), "H": ("1'b1", "1'b1"), "N": (state, state_n), "X": ("1'bx", "1'bx")}
        pair_var = (levels.get(group.get("clear_preset_var1", "X"), levels["X"])[0],
                    levels.get(group.get("clear_preset_var2", "X"), levels["X"])[1])
        if cell["ff"]:
            data = verilog(parse_expression(group["next_state"]))
            clocked = parse_expression(group["clocked_on"])
            if clocked[0] == "var":
                events = [f"posedge {clocked[1]}"]
            elif clocked[0] == "not" and clocked[1][0] == "var":
                events = [f"negedge {clocked[1][1]}"]
            else:
                fail(f"{name}: clock {group['clocked_on']} is not modelled")
            if clear:
                lines.append(f"  wire clear_active = {clear};")
                events.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {preset};")
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            assign = "<="
        else:
            data = verilog(parse_expression(group["data_in"]))
            lines.append("  always @(*)")
            assign = "="
        branches = []
        if clear and preset:
            branches.append(("clear_active & preset_active", pair_var))
        if clear:
            branches.append(("clear_active", ("1'b0", "1'b1")))
        if preset:
            branches.append(("preset_active", ("1'b1", "1'b0")))
        if cell["latch"]:
            branches.append((verilog(parse_expression(group["enable"])), (data, f"~({data})")))
        keyword = "if"
        for condition, (value, value_n) in branches:
            lines.append(f"    {keyword} ({condition}) begin {state} {assign} {value}; {state_n} {assign} {value_n}; end")
            keyword = "else if"
        if cell["ff"]:
            body = f"begin {state} {assign} {data}; {state_n} {assign} ~({data}); end"
            lines.append(f"    else {body}" if branches else f"    {body}")
        for pin, data in pins.items():
            if data["direction"] == "output":
                lines.append(f"  assign {pin} = {verilog(parse_expression(data['function']))};")
    else:
        for pin, data in pins.items():
            if data["direction"] != "output":
                continue
            if "function" not in data:
                fail(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(parse_expression(data['function']))};")
    lines.append("endmodule")
    models.append("\n".join(lines))
Path(args.models).write_text("\n\n".join(models) + "\n")

# drivers of every net, and the flip-flops
drivers = {}
flops = {}
connections = {name: pins for _, name, pins in instances}
for cell_name, name, pins in instances:
    if cell_name in macros:
        outputs = [pin for pin, direction in macros[cell_name].items() if direction == "output"]
    else:
        cell = library.get(cell_name, {"pins": {}})
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if cell.get("ff"):
            flops[name] = (cell_name, pins)
    for pin in outputs:
        for net in pins.get(pin, []):
            if net in drivers:
                fail(f"net {net} has two drivers: {drivers[net][1]} and {name}")
            drivers[net] = (cell_name, name, pin)
for target, source in assigns:
    drivers[target.lstrip("\\")] = ("assign", source.lstrip("\\"), None)


def inverts(node, inputs):
    """1 if the node inverts its one free input, 0 if it passes it, None otherwise."""
    names = sorted(variables(node) - set(inputs))
    if len(names) != 1:
        return None
    low = evaluate(node, {**inputs, names[0]: 0})
    high = evaluate(node, {**inputs, names[0]: 1})
    if low == high:
        return None
    return low


def stage_of(cell, pin, data_pin, held):
    """For a flop's output pin, 1 if it gives the inverse of data_pin with held inputs, 0 if not."""
    group = cell["ff"]
    next_state = parse_expression(group["next_state"])
    state, state_n = group["state"]
    passes = []
    for value in (0, 1):
        inputs = {name: 0 for name in variables(next_state)}
        inputs.update(held)
        inputs[data_pin] = value
        stored = evaluate(next_state, inputs)
        passes.append(evaluate(parse_expression(cell["pins"][pin]["function"]), {state: stored, state_n: 1 - stored}))
    if passes[0] == passes[1]:
        return None
    return passes[0]


# each chain is traced back from its scan output to a scan input
def trace(chain):
    net = f"scan_out[{chain}]"
    if ports.get(net) != "output":
        return None, [], 0, 0, f"no port {net}"
    stages = []
    inverting = 0
    inverters = 0
    seen = set()
    while True:
        if ports.get(net) == "input":
            found = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not found:
                return None, stages, inverting, inverters, f"reaches input port {net}"
            return int(found.group(1)), stages, inverting, inverters, ""
        if net in seen:
            return None, stages, inverting, inverters, f"loops at net {net}"
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][01xzXZ]+", net):
            return None, stages, inverting, inverters, f"tied to {net}"
        if net not in drivers:
            return None, stages, inverting, inverters, f"net {net} has no driver"
        cell_name, name, pin = drivers[net]
        if cell_name == "assign":
            net = name
            continue
        cell = library.get(cell_name)
        if cell is None:
            return None, stages, inverting, inverters, f"net {net} is driven by macro {name}"
        if cell["ff"]:
            data_pin, held = args.scan_in_pin, {args.scan_enable_pin: 1}
            if name in spare and args.scan_in_pin not in flops[name][1]:
                # A plain spare flop joined into a chain shifts like a stage, so it
                # is followed and counted on the chain, where it must not be.
                inputs = variables(parse_expression(cell["ff"]["next_state"]))
                data_pin, held = (inputs.pop() if len(inputs) == 1 else None), {}
            stage = stage_of(cell, pin, data_pin, held) if data_pin else None
            if stage is None or data_pin not in flops[name][1]:
                return None, stages, inverting, inverters, f"net {net} is driven by {cell_name} {name}, not a scan stage"
            stages.append(name)
            inverting += stage
            net = flops[name][1][data_pin][0]
            continue
        function = cell["pins"][pin].get("function")
        inputs = [p for p, data in cell["pins"].items() if data.get("direction") == "input"]
        sense = inverts(parse_expression(function), {}) if function and len(inputs) == 1 else None
        if sense is None:
            return None, stages, inverting, inverters, f"net {net} is driven by {cell_name} {name}"
        inverters += sense
        net = connections[name][inputs[0]][0]


spare = [name for name in flops if name.startswith(tuple(args.spare))] if args.spare else []

# spare flip-flops that a metal-only change took
used = []
if args.spares_used is not None:
    if not args.spare:
        fail("a list of used spares needs the spares' name prefixes (--spare)")
    cell_names = {name: cell for cell, name, _ in instances}
    for row in read_spares_used(args.spares_used, "scan_chains"):
        instance = row["instance"]
        if instance not in cell_names or not instance.startswith(tuple(args.spare)):
            fail(f"{args.spares_used} names {instance}, which is not a spare cell of {args.netlist}")
        cell_name = cell_names[instance]
        if cell_name != row["master"]:
            fail(f"{args.spares_used} gives {instance} as {row['master']}, the netlist has {cell_name}")
        if instance in flops:
            used.append(instance)

chain_count = len([port for port in ports if port.startswith("scan_out[")])
if chain_count == 0:
    fail(f"{args.netlist} has no scan_out port")
rows = []
orders = []
on_chains = {}
for chain in range(chain_count):
    source, stages, inverting, inverters, reason = trace(chain)
    stages.reverse()
    orders.append(f"{chain} {' '.join(stages)}")
    for stage in stages:
        on_chains[stage] = on_chains.get(stage, 0) + 1
    if source is None:
        print(f"chain {chain}: broken {len(stages)} flops before scan_out[{chain}], {reason}")
    else:
        print(f"chain {chain}: scan_in[{source}] to scan_out[{chain}], {len(stages)} flops, "
              f"{inverting} of them inverting, {inverters} inverters between them")
    rows.append(f"chain {chain} source {-1 if source is None else source} length {len(stages)} "
                f"inverting {inverting} inverters {inverters}")

prefixes = tuple(f"{name}." for name in args.synchronizer)
synchronizer = [name for name in flops if name.startswith(prefixes)]
outside = [name for name in flops
           if name not in on_chains and not name.startswith(prefixes) and name not in spare]
spare_on_chains = [name for name in spare if name in on_chains]
shared = [name for name, count in on_chains.items() if count > 1]
synchronizer_on_chains = [name for name in synchronizer if name in on_chains]
for name in outside[:20]:
    print(f"off every chain: {name} ({flops[name][0]})")
for name in shared[:20]:
    print(f"on more than one chain: {name}")
for name in synchronizer_on_chains:
    print(f"reset synchronizer flop on a chain: {name}")
for name in spare_on_chains:
    print(f"spare flop on a chain: {name} ({'used' if name in used else 'unused'})")
print(f"{len(flops)} flip-flops, {len(on_chains)} on chains, {len(synchronizer)} in the reset synchronizers, "
      f"{len(spare)} spares, {len(outside)} elsewhere; {len(instances)} instances, "
      f"{len(physical)} physical-only cell types")
print(f"spare {len(spare)} ({len(used)} used), spare_on_chains {len(spare_on_chains)}"
      + (f", used: {' '.join(used)}" if used else ""))

rows += [f"flops {len(flops)}",
         f"on_chains {len(on_chains)}",
         f"synchronizer {len(synchronizer)}",
         f"synchronizer_on_chains {len(synchronizer_on_chains)}",
         f"spare {len(spare)}",
         f"spare_used {len(used)}",
         f"spare_on_chains {len(spare_on_chains)}",
         f"outside {len(outside)}",
         f"shared {len(shared)}"]
Path(args.chains).write_text("\n".join(rows) + "\n")
if args.order:
    Path(args.order).write_text("\n".join(orders) + "\n")
