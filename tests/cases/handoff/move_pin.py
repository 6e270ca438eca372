#!/usr/bin/env python3
"""Writes a copy of an abstract with the first shape of pin clk moved 0.144 um east."""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"(PIN clk\s.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)", text, re.S)
if not match:
    raise SystemExit("move_pin: no shape of pin clk")
moved = (match.group(1) + f"{float(match.group(2)) + 0.144:.3f}" + match.group(3)
         + f"{float(match.group(4)) + 0.144:.3f}")
sys.stdout.write(text[:match.start()] + moved + text[match.end():])
