#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import string
import subprocess
import sys
import tomllib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def project_path(name):
    """A path as sign-off's report names its inputs: relative to the project folder, links kept."""
    return os.path.normpath(os.path.relpath(os.path.abspath(name)))


def configured_layout(config, defines):
    """The DEF that the sign-off configuration judges as the layout, with its variables set."""
    settings = tomllib.loads(Path(config).read_text())
    values = dict(settings.get("vars", {}))
    values.update(defines)
    files = settings.get("files", {})
    if "def" not in files:
        raise SystemExit(f"{config}: no def in [files]")
    return project_path(string.Template(files["def"]).substitute(values))


def verdict(report, layout, inputs):
    """The verdict of the sign-off report, or None with the reason where it judged other inputs.

    Inputs are matched by their path in the project, since a level may judge two
    files of one name, such as the layout and the [frozen] start."""
    if not report.is_file():
        return None, f"no report {report}"
    data = json.loads(report.read_text())
    if "verdict" not in data or "inputs" not in data:
        raise SystemExit(f"{report}: no verdict or inputs")
    judged = {os.path.normpath(name): digest for name, digest in data["inputs"].items()}
    for path in [layout] + inputs:
        name = project_path(path)
        if name not in judged:
            return None, f"{report} did not judge {name}"
        if judged[name] != sha256(path):
            return None, f"{report} judged another {name}"
    release = "release run" if data.get("release") else "not a release run"
    return data["verdict"], f"{data['verdict']} ({report}, {release})"


def main():
    parser = argparse.ArgumentParser(description="write the hand-off manifest")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--layout", required=True, help="the DEF that sign-off judged")
    parser.add_argument("--config", required=True, help="sign-off's configuration of the level")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE, a variable of the configuration")
    parser.add_argument("--judged", action="append", default=[], help="another input that sign-off must have judged")
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--unsigned", choices=("0", "1"), default="0",
                        help="1 lets a view set through whose layout is not signed off")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    folder = Path(args.dir)
    missing = [name for name in args.files if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise SystemExit(f"{folder}: missing or empty: {' '.join(missing)}")

    expected = configured_layout(args.config, dict(item.split("=", 1) for item in args.define))
    if project_path(args.layout) != expected:
        state, text = None, f"{args.layout} is not the layout that {args.config} judges ({expected})"
    else:
        state, text = verdict(Path(args.report), Path(args.layout), [Path(name) for name in args.judged])
    signed = state == "PASS"
    clean = git("status", "--porcelain", "--untracked-files=no") == ""
    print(f"commit {git('rev-parse', 'HEAD')} ({'clean tree' if clean else 'tree with uncommitted changes'})")
    print(f"LANES {args.lanes}")
    print(f"sign-off verdict: {text}")
    if signed:
        print("hand-off: signed off")
    else:
        print(f"hand-off: NOT SIGNED OFF{' (HANDOFF_UNSIGNED=1)' if args.unsigned == '1' else ''}")
    print()
    for name in args.files:
        print(f"{sha256(folder / name)}  {name}")

    if not signed and args.unsigned != "1":
        print(f"manifest: the layout is not signed off ({text}); HANDOFF_UNSIGNED=1 writes the views anyway",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
