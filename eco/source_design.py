#!/usr/bin/env python3
"""Design description of the patched copy: its RTL and bench files, named from the project's root."""

import json
import sys

folder = sys.argv[1].rstrip("/")
design = json.load(open(f"{folder}/design.json"))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
print(json.dumps(design, indent=2))
