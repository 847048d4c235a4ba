#!/usr/bin/env python3
"""Copy a flat netlist without its physical-only cells and with some outputs made internal."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-cells", default=r"^(FILLER|DECAP|TAPCELL)")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--synthesized", action="store_true", help="a synthesized netlist, which has no physical-only cells")
parser.add_argument("--rewire", metavar="INSTANCE:PIN:OTHER",
                    help="a deliberately wrong copy: the instance's PIN joins the net of its pin OTHER")
parser.add_argument("--register-name", action="append", default=[], metavar="INSTANCE=REGISTER",
                    help="give an instance the name of the register it stands for in the other netlist")
arguments = parser.parse_args()

cell_pattern = re.compile(arguments.drop_cells)
text = open(arguments.netlist).read()

# physical-only instances have no connections
instance = re.compile(r"^\s*(\w+)\s+[\w\\\[\]\.$]+\s*\(\s*\);\s*$", re.M)
dropped = 0


def drop(match):
    global dropped
    if cell_pattern.search(match.group(1)):
        dropped += 1
        return ""
    return match.group(0)


text = instance.sub(drop, text)

for port in arguments.remove_port:
    header = re.compile(r"(\bmodule\s+\w+\s*\()([^;]*?)(\);)", re.S)
    module = header.search(text)
    names = [name.strip() for name in module.group(2).split(",")]
    if port not in names:
        sys.exit(f"error: port {port} is not in the module header")
    names.remove(port)
    text = text[:module.start(2)] + ",\n    ".join(names) + text[module.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"error: no single output declaration of {port}")

for pair in arguments.register_name:
    name, register = pair.split("=", 1)
    text, count = re.subn(r"(\s)" + re.escape(name) + r"(\s*\()", lambda m: f"{m.group(1)}\\{register} {m.group(2)}", text)
    if count != 1:
        sys.exit(f"error: no single instance {name}")
    print(f"{name} named {register}")

if arguments.rewire:
    name, pin, other = arguments.rewire.split(":")
    cell = re.compile(r"(\s" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
    found = cell.search(text)
    if not found:
        sys.exit(f"error: no instance {name}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
    if pin not in pins or other not in pins:
        sys.exit(f"error: {name} has no pin {pin} or {other}")
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({pins[other]})", found.group(2))
    text = text[:found.start(2)] + body + text[found.end(2):]
    print(f"{name}/{pin} rewired from {pins[pin]} to {pins[other]}")

if dropped == 0 and not arguments.synthesized:
    sys.exit("error: no physical-only cell found; is this a routed netlist?")
open(arguments.output, "w").write(text)
print(f"{dropped} physical-only cells dropped, ports made internal: {' '.join(arguments.remove_port) or 'none'}")
