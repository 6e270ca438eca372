#!/usr/bin/env python3
"""Bad twins of a final DEF with spare cells, for the spare check to fail on."""
import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["missing-group", "connected-output"], required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")

    # spare groups and the die's northwest corner
    corner = None
    centres = {}
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            corner = (numbers[0], numbers[3])
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"] and SPARE.match(words[1]):
            placed = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            centres.setdefault(int(SPARE.match(words[1])[1]), []).append((int(placed[1]), int(placed[2])))
    if not centres or corner is None:
        print(f"bad_twin: no spare cells or DIEAREA in {args.def_file}")
        return 1

    out = []
    if args.fault == "missing-group":
        # The group nearest the northwest corner goes, with its tie net.
        def gap(number):
            xs, ys = zip(*centres[number])
            return abs(sum(xs) / len(xs) - corner[0]) + abs(sum(ys) / len(ys) - corner[1])
        group = min(centres, key=gap)
        prefix = f"spare_g{group:02d}_"
        skipping = False
        removed = {"COMPONENTS": 0, "NETS": 0}
        section = None
        for line in lines:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section and words[:1] == ["-"]:
                skipping = words[1].startswith(prefix)
                if skipping:
                    removed[section] += 1
            if not skipping:
                out.append(line)
            if skipping and line.rstrip().endswith(";"):
                skipping = False
        for index, line in enumerate(out):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                out[index] = f"{words[0]} {int(words[1]) - removed[words[0]]} ;"
        print(f"bad_twin: group {group} taken out, {removed['COMPONENTS']} cells and {removed['NETS']} net")
    else:
        # The first spare NAND2's output joins the first logic net.
        spare = min(name for name in (line.split()[1] for line in lines
                                      if line.startswith("    - spare_g") and "NAND2" in line))
        section = None
        joined = None
        for line in lines:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            if section and joined is None and words[:1] == ["-"] and "(" in line and not words[1].startswith("spare_g"):
                joined = words[1]
                line = line.replace(" (", f" ( {spare} Y ) (", 1)
            out.append(line)
        print(f"bad_twin: {spare}/Y joined to {joined}")

    with open(args.output, "w") as twin:
        twin.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
