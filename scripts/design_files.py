#!/usr/bin/env python3
"""Prints the RTL files and defines of a level, from designs/LEVEL.json or, before it exists, from rtl/."""
import glob
import json
import os
import sys

level = sys.argv[1]
what = sys.argv[2] if len(sys.argv) > 2 else "files"
design = f"designs/{level}.json"

if os.path.exists(design):
    with open(design) as handle:
        config = json.load(handle)
    files = config["files"]
    defines = config.get("defines") or []
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("acl_pkg.sv"), name))
    defines = []

if what == "files":
    print(" ".join(files))
else:
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]
    print(" ".join(defines))
