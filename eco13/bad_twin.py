#!/usr/bin/env python3
"""Copy of a routed DEF with one fault that the wire comparison must catch."""

import argparse
import re
import sys

FAULTS = ("moved-wire", "upper-layer", "lost-branch", "moved-fill")
POINT = re.compile(r"\( (\d+) (\d+) \)")


def shift_first_point(line):
    """The line with its first point moved by one M2 track in x."""
    found = POINT.search(line)
    x = int(found.group(1)) + 36
    return line[:found.start()] + f"( {x} {found.group(2)} )" + line[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("touched", help="touched nets, '<net> full|branch' a line")
    parser.add_argument("output", help="DEF with the fault")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    args = parser.parse_args()

    touched = {}
    with open(args.touched) as handle:
        for line in handle:
            words = line.split()
            if words:
                touched[words[0]] = words[1]

    # The fault goes on the first line that suits it: a wire of an untouched
    # net, an M5 wire of any net, the first old shape of a branch net, or a
    # fill cell.
    section = None
    net = None
    first_routing = False
    done = None
    with open(args.routed) as source, open(args.output, "w") as output:
        for line in source:
            if re.match(r"(NETS|COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "NETS" and line.startswith("    - "):
                net = line.split()[1]
                first_routing = False
            if done is None and section == "COMPONENTS" and args.fault == "moved-fill" \
                    and re.match(r"    - FILLER\S* FILLER", line) and POINT.search(line):
                line = shift_first_point(line)
                done = line.split()[1]
            elif done is None and section == "NETS" and POINT.search(line):
                wire = re.match(r"      (\+ ROUTED|NEW) M\d ", line) and line.count("(") >= 2
                if args.fault == "moved-wire" and net not in touched and wire:
                    line = shift_first_point(line)
                    done = net
                elif args.fault == "upper-layer" and re.match(r"      (\+ ROUTED|NEW) M5 ", line):
                    line = shift_first_point(line)
                    done = net
                elif args.fault == "lost-branch" and touched.get(net) == "branch":
                    if first_routing and line.startswith("      NEW "):
                        done = net
                        continue
                    first_routing = first_routing or line.startswith("      + ROUTED")
            output.write(line)
    if done is None:
        sys.exit(f"bad_twin: no place found for the fault {args.fault}")
    print(f"bad_twin: {args.fault} on {done}")


if __name__ == "__main__":
    main()
