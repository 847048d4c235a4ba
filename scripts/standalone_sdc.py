#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HELPER_PROCS = ("at_mean_arrival", "mean_clock_arrival")


def reference_pins(resolved):
    """Clock name to the reference pin of its port budgets, from the constraints as a timer wrote them."""
    pins = {}
    text = re.sub(r"\\\n\s*", " ", Path(resolved).read_text())
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r" -clock \[get_clocks \{([^}]+)\}\]", line)
        pin = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if clock and pin:
            pins.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock, names in pins.items():
        if len(names) != 1:
            raise SystemExit(f"{resolved}: {clock} has budgets against {len(names)} reference pins: {sorted(names)[:4]}")
    return {clock: names.pop() for clock, names in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="write a mode's constraints with the port budgets resolved on the layout")
    parser.add_argument("--constraints", required=True, help="the mode's constraints, which source the port budget helper")
    parser.add_argument("--resolved", required=True, help="the same constraints as written by a timer that read them on the layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = reference_pins(args.resolved)
    out = [f"# written by make handoff from {args.constraints}, with the port budgets' reference registers",
           f"# picked at {args.corner.upper()} on the final layout",
           ""]
    helper = 0
    for number, line in enumerate(Path(args.constraints).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["source"]:
            if helper or len(words) != 2 or not words[1].endswith("/sdc.tcl"):
                raise SystemExit(f"{args.constraints}:{number}: only the port budget helper may be sourced: {line}")
            helper += 1
            # the helper propagates every clock of the built tree before it measures
            out.append("set_propagated_clock [all_clocks]")
            continue
        call = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line.strip())
        if call:
            name, clock = call.groups()
            if clock not in pins:
                raise SystemExit(f"{args.resolved}: no budget of {clock} counts from a reference pin")
            out.append(f"set {name} [list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]")
            continue
        if any(proc in line for proc in HELPER_PROCS):
            raise SystemExit(f"{args.constraints}:{number}: helper call not understood: {line}")
        out.append(line)
    if not helper:
        raise SystemExit(f"{args.constraints}: the port budget helper is never sourced")
    Path(args.out).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
