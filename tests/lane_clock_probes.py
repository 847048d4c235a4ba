#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the probes of tests/lane_clocks_tb.sv")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--netlist", help="gate netlist whose cells are probed; without it, the RTL's")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

RTL_REQUEST = ["request_valid", "request_tag", "request_write", "request_address", "request_write_data"]
RTL_RESPONSE = ["response_valid", "response_tag", "response_error", "response_read_data"]


def fail(message):
    sys.exit(f"lane_clock_probes: {message}")


def index_cells(text):
    # the type and pin list of every instance with an escaped name, read in one pass
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\(\S+)\s*\(", text, re.M):
        end = text.find(");", match.end())
        cells[match.group(2)] = (match.group(1), text[match.end():end])
    return cells


def instance_pin(cells, name, pins):
    if name not in cells:
        fail(f"no cell {name} in {args.netlist}")
    cell, connections = cells[name]
    for pin in pins:
        if re.search(r"\." + pin + r"\s*\(", connections):
            return cell, pin
    fail(f"cell {name} ({cell}) has none of the pins {', '.join(pins)}")


def flop_outputs(cells, prefix):
    # the output of every flop of a register group, Q or QN, since only changes are judged
    names = sorted(name for name in cells if name.startswith(prefix))
    if not names:
        fail(f"no flop named {prefix}* in {args.netlist}")
    probes = []
    for name in names:
        _, pin = instance_pin(cells, name, ["QN", "Q"])
        probes.append(f"dut.\\{name} .{pin}")
    return probes


lines = [f"// written by tests/lane_clock_probes.py for {args.netlist or 'the RTL'}",
         f"localparam int LANES = {args.lanes};",
         "wire [LANES-1:0] lane_clock;"]

if args.netlist:
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"no netlist {path}")
    cells = index_cells(path.read_text())
    for lane in range(args.lanes):
        name = f"lanes[{lane}].u_lane.u_clock_gate.u_cell"
        cell, pin = instance_pin(cells, name, ["GCLK"])
        if not cell.startswith("ICG"):
            fail(f"{name} is a {cell}, not a clock gate")
        lines.append(f"assign lane_clock[{lane}] = dut.\\{name} .{pin};  // {cell}")
    cell, pin = instance_pin(cells, "u_ctrl_gate.u_cell", ["GCLK"])
    lines.append(f"wire control_clock = dut.\\u_ctrl_gate.u_cell .{pin};  // {cell}")
    requests = flop_outputs(cells, "u_axi_slave.request_")
    responses = flop_outputs(cells, "u_regs.response_")
else:
    for lane in range(args.lanes):
        lines.append(f"assign lane_clock[{lane}] = dut.lanes[{lane}].u_lane.u_clock_gate.u_cell.GCLK;")
    lines.append("wire control_clock = dut.u_ctrl_gate.u_cell.GCLK;")
    requests = [f"dut.{name}" for name in RTL_REQUEST]
    responses = [f"dut.{name}" for name in RTL_RESPONSE]

# the crossing's flops, one vector a direction, padded with zeros
for vector, probes in (("request_bits", requests), ("response_bits", responses)):
    if len(probes) > 128:
        fail(f"{len(probes)} flops for {vector}, more than its 128 bits")
    lines.append(f"wire [127:0] {vector} = {{")
    lines.append(",\n".join(f"  {probe}" for probe in probes) + "};")

Path(args.output).write_text("\n".join(lines) + "\n")
