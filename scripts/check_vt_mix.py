#!/usr/bin/env python3
"""Vt mix of a netlist or DEF: SLVT cells may be at most 25% of the standard cells."""
import argparse
import re
import sys

LIMIT_PERCENT = 25.0
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in found if master not in KEYWORDS]


def masters_from_def(text):
    body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    args = parser.parse_args()

    text = open(args.design).read()
    masters = masters_from_def(text) if "\nCOMPONENTS" in text else masters_from_verilog(text)

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    unknown = set()
    for master in masters:
        if master.startswith(PHYSICAL) or master.startswith(MACROS):
            continue
        name = flavour(master)
        if name is None:
            unknown.add(master)
        else:
            counts[name] += 1

    # A cell of no known flavour is most often a module of the design itself,
    # so the netlist is not flat and its counts would be wrong.
    if unknown:
        print(f"vt mix: FAIL, cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt mix: FAIL, no kit cells in {args.design}")
        return 1

    share = 100.0 * counts["SLVT"] / total
    print(f"vt mix: {total} cells, SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}, "
          f"SLVT share {share:.1f}% (limit {LIMIT_PERCENT:.0f}%)")
    if share > LIMIT_PERCENT:
        print("vt mix: FAIL, SLVT share above the limit")
        return 1
    print("vt mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
