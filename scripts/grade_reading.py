#!/usr/bin/env python3
"""Classes the failing register endpoints of a full-path timing report by unit
and by cause.

Input: the report that scripts/grade_reading.tcl writes (report_checks,
full_clock_expanded, input pins and nets). For each path it takes the launch
and capture clock arrivals, the data path's cell and wire delays, the delay of
hold buffers on it (instances named hold*), the threshold voltage of its cells
and whether an SRAM starts or ends it. Each endpoint then gets one cause, the
first of these that alone covers its negative slack:

  SRAM access   an SRAM macro launches or captures the path
  skew          the launch clock arrives later than the capture clock by at
                least the negative slack, without the clock paths' on-chip
                variation derates (5% late at launch, 5% early at capture)
  hold buffers  hold buffers on the path delay it by at least the negative slack
  Vt            RVT cells on the path, at 20% faster as LVT, recover it
  logic depth   none of the above: the stages themselves are too many or too slow

Usage: grade_reading.py PATHS [PERIOD_PS]
"""
import re
import sys
from collections import Counter, defaultdict

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SRAM = re.compile(r"fakeram")


def unit_of(name):
    first = name.split(".")[0].split("/")[0]
    return first if first.startswith("u_") else "top"


def parse(path_text):
    paths = []
    for block in path_text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(l.split()[1] for l in lines if l.startswith("Endpoint:"))
        slack_line = next((l for l in lines if l.strip().endswith("(VIOLATED)") or "slack" in l), None)
        if slack_line is None:
            raise SystemExit(f"grade_reading: no slack for {end}")
        slack = float(slack_line.split()[0])
        # halves: launch (through data arrival) and capture
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        launch, capture = lines[:arrival_at], lines[arrival_at + 1:]
        rows = [LINE.match(l) for l in launch]
        rows = [r for r in rows if r]
        # the launching register's clock pin is the startpoint's first row;
        # rows before it are the clock tree
        launch_clock = None
        data = []
        for index, r in enumerate(rows):
            delay, time, _, pin, master = r.groups()
            if pin.startswith(start + "/"):
                launch_clock = float(time)
                data = rows[index + 1:]
                break
        if launch_clock is None:
            # an input port starts the path
            launch_clock = 0.0
            data = rows
        capture_rows = [LINE.match(l) for l in capture]
        capture_rows = [r for r in capture_rows if r]
        capture_clock = float(capture_rows[-1].group(2)) if capture_rows else 0.0
        period = None
        for l in capture:
            m = re.match(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \(rise edge\)", l)
            if m:
                period = float(m.group(2))
                break
        if period is not None:
            capture_clock -= period
        cells = wire = hold = rvt = 0.0
        stages = 0
        masters = []
        for r in data:
            delay, time, _, pin, master = r.groups()
            delay = float(delay)
            if pin.split("/")[-1] in ("Y", "QN", "Q", "CON", "SN", "CO", "S", "GCLK") or "/" not in pin:
                if "/" in pin:
                    cells += delay
                    stages += 1
                    masters.append(master)
                    if pin.startswith("hold"):
                        hold += delay
                    if master.endswith("_R"):
                        rvt += delay
            else:
                wire += delay
        # The launch clock carries the late derate (1.05) and the capture
        # clock the early one (0.95); skew is their difference without it.
        paths.append(dict(start=start, end=end, slack=slack,
                          skew=launch_clock / 1.05 - capture_clock / 0.95,
                          cells=cells, wire=wire, hold=hold, rvt=rvt, stages=stages,
                          sram=bool(SRAM.search(" ".join(masters))) or "u_macro" in start or "u_macro" in end
                          or start.startswith("u_sram") and "." not in start.split("/")[0][7:],
                          masters=masters))
    return paths


def cause(p):
    short = -p["slack"]
    if p["sram"]:
        return "SRAM access"
    if p["skew"] >= short:
        return "skew"
    if p["hold"] >= short:
        return "hold buffers"
    if 0.2 * p["rvt"] >= short:
        return "Vt"
    return "logic depth"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    paths = parse(text)
    expected = text.count("Startpoint: ")
    if len(paths) != expected or not paths and "VIOLATED" in text:
        raise SystemExit(f"grade_reading: FAIL, {len(paths)} paths read of {expected}")
    by_unit = defaultdict(list)
    for p in paths:
        by_unit[unit_of(p["end"])].append(p)
    causes = ["SRAM access", "skew", "hold buffers", "Vt", "logic depth"]
    print(f"failing register endpoints: {len(paths)}, worst {min(p['slack'] for p in paths):.1f} ps"
          if paths else "failing register endpoints: 0")
    header = f"{'unit':28s} {'ends':>5s} {'worst':>7s} " + " ".join(f"{c:>12s}" for c in causes) \
        + f" {'stages':>6s} {'RVT%':>5s} {'wire%':>5s} {'skew':>5s}"
    print(header)
    for unit, group in sorted(by_unit.items(), key=lambda kv: -len(kv[1])):
        count = Counter(cause(p) for p in group)
        stages = sorted(p["stages"] for p in group)[len(group) // 2]
        rvt = 100 * sum(p["rvt"] for p in group) / max(1e-9, sum(p["cells"] for p in group))
        wire = 100 * sum(p["wire"] for p in group) / max(1e-9, sum(p["cells"] + p["wire"] for p in group))
        print(f"{unit:28s} {len(group):5d} {min(p['slack'] for p in group):7.1f} "
              + " ".join(f"{count[c]:12d}" for c in causes) + f" {stages:6d} {rvt:5.0f} {wire:5.0f} {sorted(p['skew'] for p in group)[len(group) // 2]:5.1f}")
    total = Counter(cause(p) for p in paths)
    print("by cause: " + ", ".join(f"{c} {total[c]}" for c in causes))
    hold = sum(1 for p in paths if p["hold"] > 0)
    print(f"paths through hold buffers: {hold}; worst skew without derates {max(p['skew'] for p in paths):.1f} ps, median {sorted(p['skew'] for p in paths)[len(paths)//2]:.1f} ps")


if __name__ == "__main__":
    main()
