#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Write a copy of a routed netlist with a spare flip-flop joined into a scan chain, "
                "ahead of a chain flip-flop and on its clock")
parser.add_argument("netlist")
parser.add_argument("spare", help="spare flip-flop, a DFFHQN")
parser.add_argument("chain_flop", help="scan flip-flop whose scan input the spare then drives")
parser.add_argument("out")
args = parser.parse_args()

text = Path(args.netlist).read_text()


def find(name):
    token = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
    match = re.search(r"\n\s*\S+\s+" + re.escape(token) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"spare_on_chain: no instance {name} in {args.netlist}")
    return match


def net(connections, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", connections)
    if not found:
        sys.exit(f"spare_on_chain: no pin {pin} in {connections[:80]}")
    return found.group(1)


chain = find(args.chain_flop)
scan_in = net(chain.group(1), "SI")
clock = net(chain.group(1), "CLK")
joined = chain.group(0).replace(f".SI({scan_in})", ".SI(spare_chain_q)")
text = text[:chain.start()] + joined + text[chain.end():]

spare = find(args.spare)
rewired = spare.group(0).replace(spare.group(1), f".CLK({clock}),\n    .D({scan_in}),\n    .QN(spare_chain_q)")
text = text[:spare.start()] + rewired + text[spare.end():]

text = text.replace("\n wire ", "\n wire spare_chain_q;\n wire ", 1)
Path(args.out).write_text(text)
print(f"spare_on_chain: {args.spare} takes {scan_in} on clock {clock} and drives the scan input of {args.chain_flop}")
