#!/usr/bin/env python3
"""RTL copy whose port handshake flops clear on the same edge as the logic."""
import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: unmend.py SRC_DIR OUT_DIR")
source = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
files = json.loads((source / "design.json").read_text())["files"]

MENDED = "assign port_reset = aligned[1] | aligned[2];"
UNMENDED = "assign port_reset = aligned[2];"

output.mkdir(parents=True, exist_ok=True)
listed = []
undone = 0
for name in files:
    path = source / name
    if not path.is_file():
        sys.exit(f"unmend: {path} is missing")
    text = path.read_text()
    if path.name == "chest_reset_sync.sv":
        undone = text.count(MENDED)
        text = text.replace(MENDED, UNMENDED)
    copy = output / path.name
    copy.write_text(text)
    listed.append(str(copy))

if undone != 1:
    sys.exit(f"unmend: '{MENDED}' found {undone} times in chest_reset_sync.sv, once expected")
(output / "rtl.f").write_text("\n".join(listed) + "\n")
print(f"unmend: port_reset is the logic's reset in {output}")
