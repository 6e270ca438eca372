#!/usr/bin/env python3
"""Global-route congestion of a placed block, overall and near its weight bank and keep-out.

Usage: check_congestion.py CONGESTION_REPORT DEF [--keepout UM] [--reserve SHARE]

The report lists the gcell edges whose global routes exceed the capacity left
after the router's reserve. With a reserve of at least SHARE on every layer,
an edge whose usage is within capacity / (1 - SHARE) is still within its
tracks; one beyond it may not be, and fails the check.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r"\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def weight_bank_box(def_text, units):
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(
        r"^\s*- u_weight_bank\.\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M)]
    if not points:
        raise SystemExit("check_congestion: FAIL, no weight-bank cell found in the DEF")
    xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
    low, high = len(points) // 10, len(points) - 1 - len(points) // 10
    return xs[low], ys[low], xs[high], ys[high], len(points)


def near(box, x1, y1, x2, y2, margin):
    return x2 >= box[0] - margin and x1 <= box[2] + margin and y2 >= box[1] - margin and y1 <= box[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--keepout", type=float, default=20.0)
    parser.add_argument("--reserve", type=float, default=0.2)
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        raise SystemExit(f"check_congestion: FAIL, {text.count('violation type:') - len(entries)} entries of "
                         f"{args.report} not understood")
    def_text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    keepout = (die[2] - args.keepout, die[3] - args.keepout, die[2], die[3])
    bank = weight_bank_box(def_text, units)

    regions = {"weight bank": bank[:4], "keep-out": keepout}
    counts = {name: 0 for name in regions}
    over_tracks = []
    worst = 0
    for direction, capacity, usage, _, x1, y1, x2, y2 in entries:
        capacity, usage = int(capacity), int(usage)
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        worst = max(worst, usage - capacity)
        for name, box in regions.items():
            if near(box, x1, y1, x2, y2, args.margin):
                counts[name] += 1
        if usage > capacity / (1 - args.reserve):
            over_tracks.append(f"{direction} edge at ({x1:.1f}, {y1:.1f}): usage {usage}, capacity {capacity}")

    print(f"check_congestion: {len(entries)} gcell edges over the capacity after the reserve, worst by {worst}")
    print(f"check_congestion: weight bank, middle 80% of its {bank[4]} cells at ({bank[0]:.1f}, {bank[1]:.1f}) - "
          f"({bank[2]:.1f}, {bank[3]:.1f}) um, {counts['weight bank']} of them within {args.margin:.0f} um")
    print(f"check_congestion: keep-out at ({keepout[0]:.1f}, {keepout[1]:.1f}) - ({keepout[2]:.1f}, {keepout[3]:.1f}) um, "
          f"{counts['keep-out']} of them within {args.margin:.0f} um")
    if over_tracks:
        print(f"check_congestion: FAIL, {len(over_tracks)} edges may be over their tracks")
        for line in over_tracks[:10]:
            print(f"  {line}")
        return 1
    print("check_congestion: PASS, every edge within its tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
