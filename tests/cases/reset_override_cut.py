#!/usr/bin/env python3
"""RTL copy in which the rotation unit's clock gate ignores the core reset."""
import json
import pathlib
import re
import sys

output = pathlib.Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)
root = pathlib.Path(__file__).resolve().parents[2]
files = json.loads((root / "design.json").read_text())["files"]

listed = []
cuts = 0
for name in files:
    text = (root / name).read_text()
    if name.endswith("/chest.sv"):
        text, cuts = re.subn(r"(chest_clock_gate u_gate_rotation \([^;]*?\.reset_active\()reset(\))",
                             r"\g<1>1'b0\g<2>", text, flags=re.S)
    copy = output / pathlib.Path(name).name
    copy.write_text(text)
    listed.append(str(copy))

if cuts != 1:
    sys.exit("reset_override_cut: the rotation clock gate's reset input was not found in chest.sv")
(output / "rtl.f").write_text("\n".join(listed) + "\n")
print(f"reset_override_cut: u_gate_rotation.reset_active tied low in {output}")
