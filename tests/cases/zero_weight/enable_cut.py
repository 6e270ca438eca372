#!/usr/bin/env python3
"""Two-lane RTL copy with one zero-weight hold enable broken, and the assertion that must report it."""
import argparse
import json
import pathlib
import sys

# assertion: file, text, replacement, bench run
CASES = {
    "taps_held": ("chest_wiener.sv", "(tap_load || last_hold[dmrs])", "(tap_load)", "+test=stalls +seed=1"),
    "taps_unread": ("chest_wiener.sv", "assign load_sums = !hold_sums[dmrs];", "assign load_sums = 1'b1;",
                    "+test=workload"),
    "held_weight_zero": ("chest_sequencer.sv", "weight_zero[tag_symbol[2]]", "weight_zero[tag_symbol[1]]",
                         "+test=workload"),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("assertion", choices=sorted(CASES))
parser.add_argument("output")
arguments = parser.parse_args()

output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
root = pathlib.Path(__file__).resolve().parents[3]
files = json.loads((root / "design_l2.json").read_text())["files"]
target, text_old, text_new, run = CASES[arguments.assertion]

listed = []
location = None
for name in files:
    source = root / name
    if not source.is_file():
        sys.exit(f"enable_cut: {source} is missing")
    text = source.read_text()
    copy = output / pathlib.Path(name).name
    if copy.name == target:
        if text.count(text_old) != 1:
            sys.exit(f"enable_cut: '{text_old}' is not found exactly once in {name}")
        text = text.replace(text_old, text_new)
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith(f"{arguments.assertion}: assert property"):
            if location:
                sys.exit(f"enable_cut: more than one assertion {arguments.assertion}")
            location = f"{copy}:{number}:"
    copy.write_text(text)
    listed.append(str(copy))

if not location:
    sys.exit(f"enable_cut: no assertion {arguments.assertion} in the RTL")
(output / "rtl.f").write_text("\n".join(listed) + "\n")
(output / "location").write_text(location + "\n")
(output / "plusargs").write_text(run + "\n")
print(f"enable_cut: {target} broken for {arguments.assertion} in {output}")
