#!/usr/bin/env python3
"""RTL copy whose WEIGHT_HIGH store no longer waits for WEIGHT_ADDR and WEIGHT_LOW after a clk reset."""
import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: unmend.py SRC_DIR OUT_DIR")
source_root = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
output.mkdir(parents=True, exist_ok=True)
design = source_root / "design.json"
if not design.is_file():
    sys.exit(f"unmend: {design} is missing")
files = json.loads(design.read_text())["files"]

# Every store and answer condition that asks for both registers written
TARGET = "chest_reg_file.sv"
GUARD = "weight_address_written & weight_low_written"

listed = []
replaced = 0
for name in files:
    source = source_root / name
    if not source.is_file():
        sys.exit(f"unmend: {source} is missing")
    text = source.read_text()
    copy = output / pathlib.Path(name).name
    if copy.name == TARGET:
        replaced = text.count(GUARD)
        text = text.replace(GUARD, "1'b1")
    copy.write_text(text)
    listed.append(str(copy))

if replaced == 0:
    sys.exit(f"unmend: '{GUARD}' not found in {TARGET}")
(output / "rtl.f").write_text("\n".join(listed) + "\n")
print(f"unmend: {replaced} conditions of {TARGET} no longer wait for both registers, in {output}")
