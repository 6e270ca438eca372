#!/usr/bin/env python3
"""RTL copy with one change that the locked bench's own checks pass, and its source list."""
import argparse
import json
import pathlib
import re
import sys

# file, pattern and replacement; the pattern must match exactly once
CHANGES = {
    # the derotator's gate enable reset to 1, open on the first edges after reset
    "derotator_gate": ("rtl/chest_sequencer.sv", r"(gate_derotator <= )1'b0;", r"\g<1>1'b1;"),
    # the DM-RS request term of the Wiener filter's tap loads stuck at 1
    "requests": ("rtl/chest_wiener.sv", r"\|dmrs_enable\[4 \* layer \+: 4\]", "1'b1"),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output")
parser.add_argument("--change", choices=sorted(CHANGES), required=True)
parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
arguments = parser.parse_args()

output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
root = pathlib.Path(__file__).resolve().parents[3]
design = "design_l2.json" if arguments.lanes == 2 else "design.json"
files = json.loads((root / design).read_text())["files"]
changed_file, pattern, replacement = CHANGES[arguments.change]
if changed_file not in files:
    sys.exit(f"rtl_mutant: {changed_file} is not in {design}")

listed = []
for name in files:
    source = root / name
    if not source.is_file():
        sys.exit(f"rtl_mutant: {source} is missing")
    text = source.read_text()
    if name == changed_file:
        text, changes = re.subn(pattern, replacement, text)
        if changes != 1:
            sys.exit(f"rtl_mutant: {changes} places for the change '{arguments.change}' in {name}, not one")
    copy = output / pathlib.Path(name).name
    copy.write_text(text)
    listed.append(str(copy))

(output / "rtl.f").write_text("\n".join(listed) + "\n")
print(f"rtl_mutant: '{arguments.change}' with LANES = {arguments.lanes} in {output}")
