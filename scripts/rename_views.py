#!/usr/bin/env python3
"""Writes a layout's hand-off views under another macro name."""
import argparse
import os
import re
import shutil
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


class RenameError(Exception):
    pass


def substitute(text, pattern, replacement, what, allowed=(1,)):
    renamed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count not in allowed:
        raise RenameError(f"{what}: {count} matches of '{pattern}'")
    return renamed, count


def read(path):
    with open(path) as file:
        return file.read()


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


def rename_lef(source, target, old, new):
    text = read(source)
    text, _ = substitute(text, rf"^(MACRO\s+){old}(\s*)$", rf"\g<1>{new}\2", "LEF macro")
    text, _ = substitute(text, rf"^(END\s+){old}(\s*)$", rf"\g<1>{new}\2", "LEF macro end")

    # A hand-written abstract can leave FOREIGN out, and then the GDS cell is
    # found by the macro name.
    text, foreign = substitute(text, rf"^(\s*FOREIGN\s+){old}(\s)", rf"\g<1>{new}\2", "LEF foreign cell",
                               allowed=(0, 1))
    write(target, text)
    return "MACRO, END" + (" and FOREIGN" if foreign else "")


def rename_liberty(source, target, old, new, corner):
    text = read(source)
    text, _ = substitute(text, rf'^(\s*library\s*\(\s*"?){old}_{corner}("?\s*\))', rf"\g<1>{new}_{corner}\2",
                         "Liberty library")
    text, _ = substitute(text, rf'^(\s*cell\s*\(\s*"?){old}("?\s*\))', rf"\g<1>{new}\2", "Liberty cell")
    write(target, text)
    return f"library {new}_{corner}, cell {new}"


def rename_verilog(source, target, old, new):
    text = read(source)
    text, _ = substitute(text, rf"^(\s*module\s+){old}(\s*[(;])", rf"\g<1>{new}\2", "netlist module")
    write(target, text)
    return f"module {new}"


def rename_spef(source, target, old, new):
    design = re.compile(rf'^(\*DESIGN\s+"){re.escape(old)}("\s*)$')
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
                break
            match = design.match(line)
            if match:
                out.write(f"{match.group(1)}{new}{match.group(2)}")
                shutil.copyfileobj(text, out, 1 << 24)
                return f'*DESIGN "{new}"'
            out.write(line)
    raise RenameError(f'SPEF header: no *DESIGN "{old}"')


def copy_sdc(source, target, old):
    word = re.compile(rf"(?<![\w$/.]){re.escape(old)}(?![\w/.\[])")
    for number, line in enumerate(read(source).splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if word.search(line) or re.search(r"\b(current_design|get_designs)\b", line):
            raise RenameError(f"line {number} names the design, so a copy would not fit the new name: {line.strip()}")
    shutil.copyfile(source, target)
    return "copied, names no design"


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"GDS top cells {tops}, expected {old} alone")
    if layout.has_cell(new):
        raise RenameError(f"GDS already holds a cell {new}")
    layout.top_cell().name = new

    # Keep the library name of the source, which the writer would otherwise
    # set to its default.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    layout.write(target, options)
    return f"top cell {new}, {layout.cells()} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="views folder of the layout, holding OLD.*")
    parser.add_argument("out", help="folder of the renamed set")
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old, new = arguments.old, arguments.new
    if not re.fullmatch(r"[A-Za-z_]\w*", new) or new == old:
        raise SystemExit(f"rename_views: FAIL, '{new}' is not a new macro name")

    # source and target of every view
    jobs = [(f"{old}.lef", f"{new}.lef", lambda s, t: rename_lef(s, t, old, new)),
            (f"{old}.gds", f"{new}.gds", lambda s, t: rename_gds(s, t, old, new))]
    for corner in CORNERS:
        jobs.append((f"{old}_{corner}.lib", f"{new}_{corner}.lib",
                     lambda s, t, corner=corner: rename_liberty(s, t, old, new, corner)))
    jobs.append((f"{old}.v", f"{new}.v", lambda s, t: rename_verilog(s, t, old, new)))
    jobs.append((f"{old}.spef", f"{new}.spef", lambda s, t: rename_spef(s, t, old, new)))
    for mode in MODES:
        jobs.append((f"{old}_{mode}.sdc", f"{new}_{mode}.sdc", lambda s, t: copy_sdc(s, t, old)))

    missing = [name for name, _, _ in jobs if not os.path.isfile(os.path.join(arguments.views, name))]
    if missing:
        raise SystemExit(f"rename_views: FAIL, missing in {arguments.views}: {' '.join(missing)}")

    # Every view is written beside its target, and the set is moved into place
    # only when all are whole, so that a failed rename leaves no mixed set.
    os.makedirs(arguments.out, exist_ok=True)
    partials = []
    for name, renamed, job in jobs:
        partial = os.path.join(arguments.out, renamed + ".partial")
        partials.append(partial)
        try:
            summary = job(os.path.join(arguments.views, name), partial)
        except (RenameError, OSError, UnicodeDecodeError, RuntimeError, ImportError) as error:
            for path in partials:
                if os.path.exists(path):
                    os.remove(path)
            raise SystemExit(f"rename_views: FAIL, {name}: {error}")
        print(f"rename_views: {renamed} from {name}, {summary}")
    for partial in partials:
        os.replace(partial, partial[:-len(".partial")])
    print(f"rename_views: {len(jobs)} views of {old} written as {new} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
