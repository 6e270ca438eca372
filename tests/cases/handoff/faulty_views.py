#!/usr/bin/env python3
"""Writes a copy of a renamed hand-off set with one fault, the other views linked to the good set."""
import argparse
import os
import re
import subprocess
import sys

FAULTS = ("moved_pin", "removed_shape", "removed_instance", "old_macro")


def gds_fault(source, target, fault):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # The shape is the first one on the top cell's busiest layer, the
    # instance the first logic cell, so that neither a via nor fill is taken.
    if fault == "removed_shape":
        layer = max(layout.layer_indexes(), key=lambda index: top.shapes(index).size())
        shape = next(top.shapes(layer).each())
        removed = f"shape {shape} on {layout.get_info(layer)}"
        top.shapes(layer).erase(shape)
    else:
        instance = next((instance for instance in top.each_inst() if "_ASAP7_75t_" in instance.cell.name
                         and not instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))), None)
        if instance is None:
            raise SystemExit(f"faulty_views: {source} places no logic cell")
        removed = f"instance of {instance.cell.name} at {instance.cplx_trans}"
        instance.delete()
    layout.write(target)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="folder of the renamed set")
    parser.add_argument("bad", help="folder of the faulty copy")
    parser.add_argument("old", help="macro name before the rename")
    parser.add_argument("new", help="macro name of the set")
    parser.add_argument("fault", choices=FAULTS)
    arguments = parser.parse_args()
    good = os.path.abspath(arguments.good)
    new = arguments.new
    faulty = f"{new}.lef" if arguments.fault in ("moved_pin", "old_macro") else f"{new}.gds"

    views = sorted(name for name in os.listdir(good) if name.startswith(new) and not name.endswith(".partial"))
    if faulty not in views:
        raise SystemExit(f"faulty_views: no {faulty} in {good}")
    os.makedirs(arguments.bad, exist_ok=True)
    for name in views:
        path = os.path.join(arguments.bad, name)
        if os.path.lexists(path):
            os.remove(path)
        if name != faulty:
            os.symlink(os.path.join(good, name), path)

    source = os.path.join(good, faulty)
    target = os.path.join(arguments.bad, faulty)
    if arguments.fault == "moved_pin":
        with open(target, "w") as out:
            subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "move_pin.py"), source],
                           stdout=out, check=True)
        summary = "first shape of pin clk moved 0.144 um east"
    elif arguments.fault == "old_macro":
        text, count = re.subn(rf"^(MACRO|END|\s*FOREIGN)(\s+){new}\b", rf"\1\2{arguments.old}",
                              open(source).read(), flags=re.M)
        if count < 2:
            raise SystemExit(f"faulty_views: {source} has no MACRO {new}")
        open(target, "w").write(text)
        summary = f"abstract under the macro name {arguments.old}"
    else:
        summary = gds_fault(source, target, arguments.fault)
    print(f"faulty_views: {arguments.fault}: {faulty}, {summary}")


if __name__ == "__main__":
    main()
