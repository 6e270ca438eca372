#!/usr/bin/env python3
"""Unit clock gates: bench wrapper with the gates forced open, and the trace comparison."""
import argparse
import fnmatch
import pathlib
import re
import sys

WRAPPER_TOP = "chest_gate_tb"
PATH_PATTERN = re.compile(r"[A-Za-z_]\w*(\[\d+\])?(\.[A-Za-z_]\w*(\[\d+\])?)*$")
CLOCK_NAMES = ("*clk*", "*clock*")


class CheckError(Exception):
    pass


def read_gate_list(path, with_lanes=False):
    """Gates and scopes; a third field 'lanes=N' names the only lane count whose design has the gate."""
    gates = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        lanes = None
        if len(fields) == 3 and re.fullmatch(r"lanes=[12]", fields[2]):
            lanes = int(fields[2][-1])
            fields = fields[:2]
        if len(fields) != 2 or not all(PATH_PATTERN.match(field) for field in fields):
            raise CheckError(f"{path}:{number}: expected a gate instance, a scope and maybe lanes=N, "
                             f"found '{line.strip()}'")
        gates.append((fields[0], fields[1], lanes) if with_lanes else (fields[0], fields[1]))
    if not gates:
        raise CheckError(f"{path} lists no gates")
    return gates


def scopes_of(gates):
    return sorted({gate[1] for gate in gates})


# wrapper

def write_wrapper(gates, list_path, output):
    force = "      force bench.dut.{}.enable_or_reset = 1'b1;"
    forces = "\n".join(force.format(gate) for gate, _, lanes in gates if lanes is None)
    dumps = "\n".join(f"    $dumpvars(0, bench.dut.{scope});" for scope in scopes_of(gates))
    only = ""
    for count in sorted({lanes for _, _, lanes in gates if lanes is not None}):
        listed = "\n".join("  " + force.format(gate) for gate, _, lanes in gates if lanes == count)
        only += f"""
  // gates that only the {count}-lane design has
  if (LANES == {count}) begin : g_lanes_{count}
    initial begin
      if ($test$plusargs("open_gates")) begin
{listed}
      end
    end
  end
"""
    text = f"""// Bench with the clock gates of {list_path} held open on +open_gates
`timescale 1ns/1ps

module {WRAPPER_TOP} #(
  parameter int LANES = chest_pkg::DEFAULT_LANES
);

  chest_tb #(
    .LANES(LANES)
  ) bench ();

  string trace;

  initial begin
    if (!$value$plusargs("gate_trace=%s", trace)) begin
      $fatal(1, "gate check: no +gate_trace=FILE given");
    end
    if ($test$plusargs("open_gates")) begin
{forces}
    end
    $dumpfile(trace);
    $dumpvars(0, bench.dut.clk);
{dumps}
  end
{only}
endmodule
"""
    output = pathlib.Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


# trace reading

class Trace:
    """Header of a VCD file and a reader of its value changes, one time step at a time."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.names = {}
        self.widths = {}
        self.timescale_ns = None
        self.read_header()

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.line_number}: {message}")

    def words_to_end(self, words):
        while "$end" not in words:
            line = self.handle.readline()
            if not line:
                self.fail("file ends inside a declaration")
            self.line_number += 1
            words += line.split()
        return words[:words.index("$end")]

    def read_header(self):
        scopes = []
        while True:
            line = self.handle.readline()
            if not line:
                self.fail("no $enddefinitions")
            self.line_number += 1
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("$date", "$version", "$comment"):
                self.words_to_end(words[1:])
            elif keyword == "$timescale":
                self.read_timescale(" ".join(self.words_to_end(words[1:])))
            elif keyword == "$scope":
                body = self.words_to_end(words[1:])
                if len(body) != 2:
                    self.fail("unparsed $scope")
                scopes.append(body[1])
            elif keyword == "$upscope":
                self.words_to_end(words[1:])
                if not scopes:
                    self.fail("$upscope outside any scope")
                scopes.pop()
            elif keyword == "$var":
                body = self.words_to_end(words[1:])
                if len(body) < 4 or not body[1].isdigit():
                    self.fail("unparsed $var")
                code = body[2]
                self.widths[code] = int(body[1])
                self.names.setdefault(code, []).append(".".join(scopes + [body[3]]))
            elif keyword == "$enddefinitions":
                self.words_to_end(words[1:])
                break
            else:
                self.fail(f"unparsed header line '{line.strip()}'")
        if self.timescale_ns is None:
            self.fail("no $timescale")
        if not self.names:
            self.fail("no signals")

    def read_timescale(self, text):
        units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
        found = re.fullmatch(r"\s*(1|10|100)\s*([munpf]?s)\s*", text)
        if not found:
            self.fail(f"unparsed timescale '{text}'")
        self.timescale_ns = int(found.group(1)) * units[found.group(2)]

    def normal(self, code, value):
        width = self.widths[code]
        value = value.lower()
        if len(value) < width:
            fill = value[0] if value[0] in "xz" else "0"
            value = fill * (width - len(value)) + value
        return value

    def steps(self):
        """Yields (time, [(code, value), ...]) for every time step, the initial values at the first."""
        time = 0
        changes = []
        started = False
        for line in self.handle:
            self.line_number += 1
            head = line[:1]
            if head in "01xzXZ" and head:
                code = line[1:].strip()
                if code not in self.widths:
                    self.fail(f"unknown signal code '{code}'")
                changes.append((code, self.normal(code, head)))
            elif head in "bB" and head:
                words = line.split()
                if len(words) != 2 or words[1] not in self.widths or not re.fullmatch(r"[01xzXZ]+", words[0][1:]):
                    self.fail(f"unparsed value change '{line.strip()}'")
                changes.append((words[1], self.normal(words[1], words[0][1:])))
            elif head in "rRsS" and head:
                words = line.split()
                if len(words) != 2 or words[1] not in self.widths:
                    self.fail(f"unparsed value change '{line.strip()}'")
                changes.append((words[1], words[0][1:]))
            elif head == "#":
                try:
                    next_time = int(line[1:])
                except ValueError:
                    self.fail(f"unparsed time '{line.strip()}'")
                if next_time < time:
                    self.fail(f"time goes back to {next_time}")
                if started and next_time > time:
                    yield time, changes
                    changes = []
                time = next_time
                started = True
            elif head == "$":
                words = line.split()
                if words[0] == "$comment":
                    self.words_to_end(words[1:])
                elif words[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                    self.fail(f"unparsed keyword '{words[0]}'")
            elif line.strip():
                self.fail(f"unparsed line '{line.strip()}'")
        if not started:
            self.fail("no value changes")
        yield time, changes
        self.handle.close()


# comparison

def shown(value):
    if value and set(value) <= {"0", "1"}:
        return f"'h{int(value, 2):x}"
    return f"'b{value}"


def compared_signals(trace, gates):
    """Names of the listed scopes' signals, less the clocks and the gates' own, by code."""
    scopes = scopes_of(gates)
    gate_paths = [gate[0] for gate in gates]
    clock = None
    signals = {}
    for code, names in trace.names.items():
        for name in names:
            parts = name.split(".", 1)
            if len(parts) != 2 or parts[0] != WRAPPER_TOP or not parts[1].startswith("bench.dut."):
                trace.fail(f"signal {name} is outside {WRAPPER_TOP}.bench.dut")
            path = parts[1][len("bench.dut."):]
            if path == "clk":
                clock = code
                continue
            leaf = path.rsplit(".", 1)[-1].split("[", 1)[0].lower()
            if any(fnmatch.fnmatch(leaf, pattern) for pattern in CLOCK_NAMES):
                continue
            if any(path.startswith(gate + ".") for gate in gate_paths):
                continue
            if any(path.startswith(scope + ".") for scope in scopes):
                signals[path] = code
    if clock is None:
        raise CheckError(f"{trace.path}: bench.dut.clk was not dumped")
    for scope in scopes:
        if not any(path.startswith(scope + ".") for path in signals):
            raise CheckError(f"{trace.path}: scope {scope} dumped no signal")
    return clock, signals


def compare(gates, built_path, open_path, listed):
    for path in (built_path, open_path):
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")
    built = Trace(built_path)
    opened = Trace(open_path)
    if built.timescale_ns != opened.timescale_ns:
        raise CheckError("the two traces have different time scales")
    built_clock, built_signals = compared_signals(built, gates)
    open_clock, open_signals = compared_signals(opened, gates)
    if built_signals.keys() != open_signals.keys():
        extra = sorted(built_signals.keys() ^ open_signals.keys())
        raise CheckError(f"the two traces dump different signals, {extra[0]} among them")

    # signals by code, so that a change finds every name it drives
    built_names = {}
    open_names = {}
    for name in built_signals:
        built_names.setdefault(built_signals[name], []).append(name)
        open_names.setdefault(open_signals[name], []).append(name)
    built_values = {}
    open_values = {}
    differing = {}
    first_seen = {}
    edges = 0
    clock_value = "x"
    end_time = 0

    def update(names, time):
        for name in names:
            a = built_values.get(built_signals[name])
            b = open_values.get(open_signals[name])
            if a == b:
                differing.pop(name, None)
            elif name not in differing:
                differing[name] = time
                first_seen.setdefault(name, (time, a, b))

    def difference(name, time, a, b):
        return f"bench.dut.{name} differs at {time * built.timescale_ns:.3f} ns: {shown(a)} vs {shown(b)}"

    failure = None
    built_steps = built.steps()
    open_steps = opened.steps()
    built_step = next(built_steps, None)
    open_step = next(open_steps, None)
    while built_step or open_step:
        time = min(step[0] for step in (built_step, open_step) if step)
        if (built_step is None or open_step is None) and failure is None:
            ended = "built" if built_step is None else "open"
            failure = f"the {ended} run's trace ends at {end_time * built.timescale_ns:.3f} ns, before the other's"
        touched_built = []
        touched_open = []
        if built_step and built_step[0] == time:
            for code, value in built_step[1]:
                built_values[code] = value
                touched_built.append(code)
            built_step = next(built_steps, None)
        if open_step and open_step[0] == time:
            for code, value in open_step[1]:
                open_values[code] = value
                touched_open.append(code)
            open_step = next(open_steps, None)
        for code in touched_built:
            update(built_names.get(code, ()), time)
        for code in touched_open:
            update(open_names.get(code, ()), time)

        clock = built_values.get(built_clock)
        if clock != open_values.get(open_clock) and failure is None:
            failure = difference("clk", time, clock, open_values.get(open_clock))
        if clock_value == "0" and clock == "1":
            edges += 1
        clock_value = clock
        if differing and failure is None:
            name = min(differing, key=lambda key: (differing[key], key))
            failure = difference(name, time, built_values.get(built_signals[name]), open_values.get(open_signals[name]))
        end_time = time

    scale = built.timescale_ns
    if failure:
        print(f"gate check: FAIL, {failure}")
        print(f"gate check: {len(first_seen)} of {len(built_signals)} signals differ at some time, first times:")
        for name, (time, a, b) in sorted(first_seen.items(), key=lambda item: (item[1][0], item[0]))[:listed]:
            print(f"  bench.dut.{name} at {time * scale:.3f} ns: {shown(a)} vs {shown(b)}")
        return False
    if edges == 0:
        raise CheckError("no rising edge of bench.dut.clk in the traces")
    print(f"gate check: PASS, {len(built_signals)} signals over {end_time * scale:.3f} ns ({edges} clk edges)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the bench wrapper")
    wrapper.add_argument("gate_list")
    wrapper.add_argument("output")
    check = commands.add_parser("compare", help="compare the built and the open run's traces")
    check.add_argument("gate_list")
    check.add_argument("built_trace")
    check.add_argument("open_trace")
    check.add_argument("--listed", type=int, default=20, help="differing signals listed after a failure")
    arguments = parser.parse_args()

    try:
        gates = read_gate_list(arguments.gate_list, with_lanes=True)
        if arguments.command == "wrapper":
            write_wrapper(gates, arguments.gate_list, arguments.output)
            print(f"gate check: {len(gates)} gates of {arguments.gate_list} in {arguments.output}")
            return 0
        return 0 if compare(gates, arguments.built_trace, arguments.open_trace, arguments.listed) else 1
    except (CheckError, OSError) as error:
        print(f"gate check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
