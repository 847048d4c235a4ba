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

if dropped == 0 and not arguments.synthesized:
    sys.exit("error: no physical-only cell found; is this a routed netlist?")
open(arguments.output, "w").write(text)
print(f"{dropped} physical-only cells dropped, ports made internal: {' '.join(arguments.remove_port) or 'none'}")
