#!/usr/bin/env python3
"""Writes an SDC with the project's own sourced files placed inline."""
import re
import sys


def flatten(path, out):
    with open(path) as text:
        for line in text:
            own = re.match(r"^\s*source\s+(constraints/\S+)\s*$", line)
            if own:
                out.write(f"# from {own.group(1)}\n")
                flatten(own.group(1), out)
            else:
                out.write(line)


if __name__ == "__main__":
    flatten(sys.argv[1], sys.stdout)
