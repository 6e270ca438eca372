#!/usr/bin/env python3
"""Worst setup slack of the accumulator loop, read from the flow's report of the routed database."""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    found = re.search(r"accumulator loop: (\d+) registers, worst setup slack (-?[\d.]+)", text)
    if not found:
        print(f"accumulator loop: FAIL, no accumulator line in {sys.argv[1]}")
        return 1
    registers, slack = int(found.group(1)), float(found.group(2))
    print(f"accumulator loop: {registers} registers, worst setup slack {slack:.1f} ps at SS")
    if registers == 0 or slack < 0:
        print("accumulator loop: FAIL")
        return 1
    print("accumulator loop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
