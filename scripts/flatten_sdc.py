#!/usr/bin/env python3
"""Writes a mode's hand-off SDC: sourced files inline, port budgets as plain numbers."""
import re
import sys

HELPER = re.compile(r"^\s*source\s+/\S+\s*$")
EDGE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
OWN = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")


def read_latency(path):
    latency = {}
    with open(path) as text:
        for line in text:
            clock, corner, value = line.split()
            latency[clock, corner] = float(value)
    return latency


def budget_comment(latency):
    clocks = sorted({clock for clock, _ in latency})
    lines = [
        "# port budgets",
        "# Each port delay below is the budget outside the block shifted by the mean",
        "# clock arrival at the block's registers, so that it counts from the clock",
        "# edge at the clock pins. The arrivals were measured on the routed block,",
        "# with the driver model of set_driving_cell at each clock pin:",
    ]
    for clock in clocks:
        lines.append(f"#   {clock}: {latency[clock, 'ss']:.1f} ps at SS (-max), "
                     f"{latency[clock, 'ff']:.1f} ps at FF (-min)")
    lines += [
        "# A top whose clocks reach the registers later or earlier must shift the",
        "# budgets by the difference.",
        "set_propagated_clock [all_clocks]",
        "",
    ]
    return [line + "\n" for line in lines]


class Flattener:
    def __init__(self, latency):
        self.latency = latency
        self.edges = {}
        self.comments = []

    def shifted(self, match):
        command, direction, variable, side, value, rest = match.groups()
        if variable not in self.edges:
            raise SystemExit(f"flatten_sdc: ${variable} is not set from at_mean_arrival")
        clock = self.edges[variable]
        arrival = self.latency[clock, "ss" if side == "-max" else "ff"]
        number = float(value) + arrival if direction == "input" else float(value) - arrival
        return f"{command} -clock {clock} {side} {number:.1f} {rest}\n"

    def flush(self, out):
        out.writelines(self.comments)
        self.comments = []

    def run(self, path, out):
        with open(path) as text:
            for line in text:
                if line.lstrip().startswith("#"):
                    self.comments.append(line)
                    continue
                if HELPER.match(line):
                    self.comments = []
                    out.writelines(budget_comment(self.latency))
                    continue
                edge = EDGE.match(line)
                if edge:
                    self.edges[edge.group(1)] = edge.group(2)
                    continue
                self.flush(out)
                own = OWN.match(line)
                delay = DELAY.match(line)
                if own:
                    out.write(f"# from {own.group(1)}\n")
                    self.run(own.group(1), out)
                elif delay:
                    out.write(self.shifted(delay))
                elif "$" in line and re.search(r"\$(\w+)", line).group(1) in self.edges:
                    raise SystemExit(f"flatten_sdc: {path}: cannot rewrite '{line.strip()}'")
                elif "at_mean_arrival" in line or re.match(r"^\s*source\b", line):
                    raise SystemExit(f"flatten_sdc: {path}: '{line.strip()}' needs a file the top does not have")
                else:
                    out.write(line)
        self.flush(out)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: flatten_sdc.py MODE.sdc CLOCK_LATENCY.txt")
    Flattener(read_latency(sys.argv[2])).run(sys.argv[1], sys.stdout)
