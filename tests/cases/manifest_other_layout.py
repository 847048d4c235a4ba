#!/usr/bin/env python3
"""A copy of a sign-off report whose layout entry holds another file's digest, as if that run had judged another layout."""
import json
import os
import sys

report, layout, out = sys.argv[1:4]
data = json.load(open(report))
name = os.path.normpath(layout)
if name not in data["inputs"]:
    sys.exit(f"{report} names no input {name}")
data["inputs"][name] = "0" * 64
json.dump(data, open(out, "w"), indent=1)
