#!/usr/bin/env python3
"""Where the two-lane derivative's units land: each group's median and middle 80%,
and the order that the floorplan asks for, lane 0 west of the weight bank and
the accumulator, and these west of lane 1.

Usage: unit_placement.py DEF
"""
import re
import statistics
import sys

GROUPS = {
    "lane 0": r"u_(?:wiener|derotator|time_interp)\.g_lane\\\[0\\\]\.",
    "lane 1": r"u_(?:wiener|derotator|time_interp)\.g_lane\\\[1\\\]\.",
    "weight bank": r"u_weight_bank\.",
    "accumulator": r"u_phase_estimator\.acc_",
    "product registers": r"u_phase_estimator\.product",
}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    places = {}
    for name, pattern in GROUPS.items():
        found = re.findall(r"^\s*- " + pattern + r"\S* \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)
        if not found:
            print(f"unit_placement: FAIL, no cell of the {name} in {sys.argv[1]}")
            return 1
        xs = sorted(int(x) / units for x, _ in found)
        ys = sorted(int(y) / units for _, y in found)
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        places[name] = statistics.median(xs)
        print(f"unit_placement: {name:18s} {len(xs):6d} cells, median ({statistics.median(xs):6.1f}, "
              f"{statistics.median(ys):6.1f}) um, middle 80% x {xs[low]:6.1f} to {xs[high]:6.1f}, "
              f"y {ys[low]:6.1f} to {ys[high]:6.1f}")
    failures = []
    for middle in ("weight bank", "accumulator"):
        if not places["lane 0"] < places[middle] < places["lane 1"]:
            failures.append(f"the {middle}'s median x {places[middle]:.1f} um is not between lane 0's "
                            f"{places['lane 0']:.1f} and lane 1's {places['lane 1']:.1f}")
    if failures:
        print("unit_placement: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("unit_placement: PASS, the weight bank and the accumulator lie between the lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
