#!/usr/bin/env python3
"""Writes a copy of a DEF in which two pins of the west edge trade places.

Usage: swap_pins.py DEF OUTPUT
"""
import re
import sys

text = open(sys.argv[1]).read()
placed = r"(\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) \S+)"
first = re.search(r"- tone_valid \+ NET tone_valid.*?" + placed, text, re.S)
second = re.search(r"- tone_last \+ NET tone_last.*?" + placed, text, re.S)
if not first or not second:
    raise SystemExit("swap_pins: tone_valid or tone_last not found")
spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
for start, end, value in reversed(spans):
    text = text[:start] + value + text[end:]
open(sys.argv[2], "w").write(text)
