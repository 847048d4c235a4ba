#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIXED_FIELDS = ["edge", "kind", "clk_ctrl_rose"]
KINDS = {"r": "at edge {}", "f": "half a cycle after edge {}"}
DIRECTIONS = ("input", "output", "inout")


class RecordError(Exception):
    pass


def balanced(text, position, path):
    """The text inside the parentheses that open at position, and the position after them."""
    while position < len(text) and text[position].isspace():
        position += 1
    if position >= len(text) or text[position] != "(":
        raise RecordError(f"{path}: no parenthesis at offset {position}")
    depth = 0
    for index in range(position, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return text[position + 1:index], index + 1
    raise RecordError(f"{path}: unbalanced parentheses")


def output_ports(path, top):
    """Names of the top's output ports, from its ANSI port list."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise RecordError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    start = re.search(rf"\bmodule\s+{top}\b\s*(#\s*)?", text)
    if not start:
        raise RecordError(f"{path}: no module {top}")
    position = start.end()
    if start.group(1):
        position = balanced(text, position, path)[1]
    ports = balanced(text, position, path)[0]
    names = []
    direction = None
    for item in ports.split(","):
        words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
        if not words:
            raise RecordError(f"{path}: unparsed port item {item.strip()!r}")
        if words[0] in DIRECTIONS:
            direction = words[0]
        elif direction is None:
            raise RecordError(f"{path}: port {words[-1]} has no direction")
        if direction == "output":
            names.append(words[-1])
    if not names:
        raise RecordError(f"{path}: module {top} has no output port")
    return names


def top_ports(sources, top):
    """The top's output ports, from the file of a source list that declares it."""
    try:
        paths = [line.strip() for line in Path(sources).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise RecordError(f"cannot read the source list {sources}: {error}")
    pattern = re.compile(rf"^\s*module\s+{top}\b", flags=re.M)
    found = [path for path in paths if path.endswith((".sv", ".v")) and pattern.search(Path(path).read_text())]
    if len(found) != 1:
        raise RecordError(f"{sources}: module {top} is declared in {len(found)} files, not one")
    return output_ports(found[0], top)


def read_record(path):
    """The header's field names, the sample lines and the edge count of the end line."""
    try:
        lines = Path(path).read_text().splitlines()
    except FileNotFoundError:
        raise RecordError(f"record {path} is missing")
    except (OSError, UnicodeDecodeError) as error:
        raise RecordError(f"cannot read record {path}: {error}")
    if not lines:
        raise RecordError(f"record {path} is empty")
    if not lines[0].startswith("# "):
        raise RecordError(f"{path}:1: no header line")
    fields = lines[0][2:].split()
    if fields[:len(FIXED_FIELDS)] != FIXED_FIELDS or len(fields) == len(FIXED_FIELDS):
        raise RecordError(f"{path}:1: header {fields} does not start with {FIXED_FIELDS} and name ports")
    samples = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            raise RecordError(f"{path}:{number}: line after the end line")
        values = line.split()
        if len(values) == 2 and values[0] == "end" and values[1].isdigit():
            end = int(values[1])
            continue
        if len(values) != len(fields) or not values[0].isdigit() or values[1] not in KINDS:
            raise RecordError(f"{path}:{number}: unparsed line {line!r}")
        samples.append(values)
    if not samples:
        raise RecordError(f"record {path} has no sample")
    if end is not None and end != int(samples[-1][0]):
        raise RecordError(f"{path}: end line counts {end} edges, the last sample is of edge {samples[-1][0]}")
    return fields, samples, end


def read_exit(path):
    try:
        text = Path(path).read_text().strip()
    except OSError:
        raise RecordError(f"exit code {path} is missing")
    if not text.lstrip("-").isdigit():
        raise RecordError(f"exit code {path} is not a number: {text!r}")
    return int(text)


def verdict(path):
    """The bench's last line, as the bench runs judge it."""
    try:
        lines = [line for line in Path(path).read_text(errors="replace").splitlines() if not line.startswith("- ")]
    except OSError:
        raise RecordError(f"log {path} is missing")
    return lines[-1].strip() if lines else ""


def first_difference(fields, reference, working):
    for ours, theirs in zip(reference, working):
        if ours != theirs:
            ports = [f"{name} reference {a} working {b}" for name, a, b in zip(fields, ours, theirs) if a != b]
            return KINDS[ours[1]].format(ours[0]) + ": " + ", ".join(ports)
    return None


def exit_text(code, seconds):
    return f"timed out after {seconds} s" if code == 124 else f"exit {code}"


def records(number, reference_dir, working_dir, ports):
    fields, reference, end = read_record(reference_dir / f"{number}.rec")
    if fields[len(FIXED_FIELDS):] != ports:
        raise RecordError(f"record ports {fields[len(FIXED_FIELDS):]} are not the top's outputs {ports}")
    working_fields, working, working_end = read_record(working_dir / f"{number}.rec")
    if working_fields != fields:
        raise RecordError(f"working record header {working_fields} differs from the reference's {fields}")
    return fields, reference, working, end, working_end


def compare_run(number, reference_dir, working_dir, ports, seconds):
    """(status, text) of one run: status is equal, differs or error."""
    outcome = {}
    for side, folder in (("reference", reference_dir), ("working", working_dir)):
        outcome[side] = (read_exit(folder / f"{number}.exit"), verdict(folder / f"{number}.log"))
    code, line = outcome["reference"]
    if code != 0 or line != "BENCH PASS":
        text = f"reference run ended {line!r} ({exit_text(code, seconds)})"
        try:
            difference = first_difference(*records(number, reference_dir, working_dir, ports)[:3])
        except RecordError:
            difference = None
        return "error", f"{text}, first difference {difference}" if difference else text

    fields, reference, working, end, working_end = records(number, reference_dir, working_dir, ports)
    if end is None:
        return "error", "reference record has no end line"
    difference = first_difference(fields, reference, working)
    code, line = outcome["working"]
    if difference:
        return "differs", f"{difference} (working run ended {line!r}, {exit_text(code, seconds)})"
    if working_end is None:
        return "error", f"working record stops at edge {working[-1][0]} with no end line ({exit_text(code, seconds)})"
    if len(working) != len(reference):
        return "differs", f"working run ends at edge {working_end}, the reference at edge {end}"
    if code != 0 or line != "BENCH PASS":
        return "differs", f"ports equal, but the working run ended {line!r} ({exit_text(code, seconds)})"
    return "equal", f"{len(reference)} samples equal over {end} edges, BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Compares the port records of bench runs on two RTL trees.")
    parser.add_argument("--runs", required=True, help="the bench's plusargs, one run a line")
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--working", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seconds", required=True, help="the time-out of one run")
    args = parser.parse_args()

    try:
        port_lists = [top_ports(folder / "sources.f", args.top) for folder in (args.reference, args.working)]
        if port_lists[0] != port_lists[1]:
            raise RecordError(f"the output ports differ, reference {port_lists[0]}, working {port_lists[1]}")
        runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
        if not runs:
            raise RecordError(f"{args.runs} lists no run")
    except (RecordError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}")
        print("LOCKSTEP FAIL")
        return 1

    failed = False
    for number, plusargs in enumerate(runs, start=1):
        name = plusargs.replace("+", "").replace(" ", ",")
        try:
            status, text = compare_run(number, args.reference, args.working, port_lists[0], args.seconds)
        except RecordError as error:
            status, text = "error", str(error)
        failed |= status != "equal"
        print(f"{name:<22} {status:<8} {text}")
    print("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
