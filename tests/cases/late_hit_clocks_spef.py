#!/usr/bin/env python3
import argparse
import re
import sys

# The first buffer of each chain takes its register's place on the leaf, so
# the leaf's wire keeps its shape and ends at the buffer's input. Each net of
# the chain joins cells that touch and gets a small lumped load.
BUFFER = "BUFx2_ASAP7_75t_R"
STUB_CAP_PF = 0.00005
STUB_RES_OHM = 5.0


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("buffers")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.buffers) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["register", "pin", "net", "buffers", "nets"]:
            sys.exit(f"late_hit_clocks_spef: {args.buffers} has the header {header}")
        chains = []
        for line in table:
            register, pin, net, buffers, nets = line.rstrip("\n").split("\t")
            chains.append((register.replace("\\", ""), pin, buffers.split(","), nets.split(",")))

    with open(args.spef) as source, open(args.out, "w") as out:
        names = {}
        for line in source:
            out.write(line)
            if line.startswith("*NAME_MAP"):
                break
        for line in source:
            if not line.strip():
                break
            index, name = line.split(maxsplit=1)
            names[name.strip().replace("\\", "")] = int(index[1:])
            out.write(line)

        # new cells and nets at the end of the name map
        next_index = max(names.values()) + 1
        for register, pin, buffers, nets in chains:
            if register not in names:
                sys.exit(f"late_hit_clocks_spef: {register} is not in {args.spef}")
            for name in buffers + nets:
                names[name] = next_index
                out.write(f"*{next_index} {spef_name(name)}\n")
                next_index += 1
        out.write("\n")

        moved = {f"*{names[register]}:{pin}": f"*{names[buffers[0]]}:A" for register, pin, buffers, nets in chains}
        token = re.compile(r"\*\d+:\w+")
        replaced = 0
        for line in source:
            if line.startswith("*I ") and line.split()[1] in moved:
                fields = line.split()
                line = " ".join([fields[0], moved[fields[1]]] + fields[2:-1] + [BUFFER]) + "\n"
                replaced += 1
            elif "CLK" in line:
                line = token.sub(lambda match: moved.get(match.group(0), match.group(0)), line)
            out.write(line)
        if replaced != len(chains):
            sys.exit(f"late_hit_clocks_spef: {replaced} of {len(chains)} clock pins found on their leaves")

        # the chains' own nets
        for register, pin, buffers, nets in chains:
            sinks = [f"*{names[name]}:A" for name in buffers[1:]] + [f"*{names[register]}:{pin}"]
            for buffer, net, sink in zip(buffers, nets, sinks):
                source_pin = f"*{names[buffer]}:Y"
                out.write(f"\n*D_NET *{names[net]} {2 * STUB_CAP_PF:g}\n*CONN\n")
                out.write(f"*I {source_pin} O *D {BUFFER}\n*I {sink} I\n")
                out.write(f"*CAP\n1 {source_pin} {STUB_CAP_PF:g}\n2 {sink} {STUB_CAP_PF:g}\n")
                out.write(f"*RES\n1 {source_pin} {sink} {STUB_RES_OHM:g}\n*END\n")
    print(f"late_hit_clocks_spef: {len(chains)} clock pins moved to their chains in {args.out}")


if __name__ == "__main__":
    main()
