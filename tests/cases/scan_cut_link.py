#!/usr/bin/env python3
"""Netlist copy with one scan link cut: the middle flop of a chain loses its scan input."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

instances, loads, drivers, aliases = scan_chains.read_netlist(args.netlist)
members, _ = scan_chains.trace(args.chain, instances, loads, drivers, aliases, len(instances))
victim = members[len(members) // 2]

text = pathlib.Path(args.netlist).read_text()
start = text.find(" " + victim + " ") if victim.startswith("\\") else -1
if start < 0:
    match = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    start = match.start() if match else -1
end = text.find(";", start)
statement = text[start:end]
cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI()", statement)
if start < 0 or count != 1:
    sys.exit(f"scan_cut_link: no scan input found on {victim}")
pathlib.Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.copy).write_text(text[:start] + cut + text[end:])
print(f"scan_cut_link: chain {args.chain}, flop {len(members) // 2} of {len(members)} ({victim}) left without scan input")
