#!/usr/bin/env python3
"""Cells and leakage at TT by threshold voltage, for one or more DEFs.

Each cell's leakage is the mean of its Liberty leakage states at TT, an
estimate with every state equally likely; sign-off's power report is the
figure of record.

Usage: leakage_by_vt.py LIBERTY_DIR NAME=DEF [NAME=DEF ...]
"""
import glob
import gzip
import os
import re
import sys

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0}[unit.group(1)] if unit else None
    if scale is None:
        raise SystemExit(f"leakage_by_vt: FAIL, no leakage unit in {path}")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        values = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-\d.eE+]+)", body)]
        if values:
            cells[match.group(1)] = scale * sum(values) / len(values)
    return cells


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    lib_dir = sys.argv[1]
    leakage = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*VT_TT_nldm_2*.lib*"))):
        leakage.update(read_liberty(path))
    if not leakage:
        raise SystemExit(f"leakage_by_vt: FAIL, no TT Liberty in {lib_dir}")
    print(f"{'layout':24s} {'Vt':5s} {'cells':>7s} {'share':>6s} {'leakage uW':>11s}")
    for argument in sys.argv[2:]:
        name, path = argument.split("=", 1)
        text = open(path).read()
        body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
        power = {"SLVT": 0.0, "LVT": 0.0, "RVT": 0.0}
        missing = set()
        for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M):
            kind = flavour(master)
            if kind is None or master.startswith(PHYSICAL):
                continue
            if master not in leakage:
                missing.add(master)
                continue
            counts[kind] += 1
            power[kind] += leakage[master]
        if missing:
            raise SystemExit(f"leakage_by_vt: FAIL, no TT leakage for {', '.join(sorted(missing)[:5])}")
        total = sum(counts.values())
        for kind in ("SLVT", "LVT", "RVT"):
            print(f"{name:24s} {kind:5s} {counts[kind]:7d} {100.0 * counts[kind] / total:5.1f}% {power[kind]:11.1f}")
        print(f"{name:24s} {'all':5s} {total:7d} {100.0:5.1f}% {sum(power.values()):11.1f}")


if __name__ == "__main__":
    main()
