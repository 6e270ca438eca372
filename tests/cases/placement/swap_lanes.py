#!/usr/bin/env python3
"""Writes a copy of a DEF whose two lanes trade names, so that lane 1 stands west.

Usage: swap_lanes.py DEF OUTPUT
"""
import sys

text = open(sys.argv[1]).read()
if "g_lane\\[1\\]" not in text:
    raise SystemExit("swap_lanes: the DEF has no second lane")
text = text.replace("g_lane\\[0\\]", "g_lane\\[9\\]").replace("g_lane\\[1\\]", "g_lane\\[0\\]").replace("g_lane\\[9\\]", "g_lane\\[1\\]")
open(sys.argv[2], "w").write(text)
