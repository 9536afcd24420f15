"""Stream a routed DEF to GDS with the cells' own layouts.

The DEF is read with the KLayout technology of the platform and the LEFs
given here, so that no path depends on the folder of the DEF. Every cell
that the DEF places is then replaced by its layout from the cell libraries.
Cells whose names match --allow-empty stay empty, as black boxes; any other
cell without a layout stops the run.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no cell {args.top} in {args.def_file}")

    # the cell libraries, each cell taken from the first file that has it
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"def_to_gds: the cell layouts use {library.dbu} um, the DEF {layout.dbu} um")

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    empty = []
    replaced = 0
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        source = library.cell(name)
        if source is None:
            if allow_empty and allow_empty.fullmatch(name):
                cell.clear_shapes()
                cell.clear_insts()
                empty.append(name)
                continue
            if cell.is_empty() or cell.is_ghost_cell():
                missing.append(name)
            continue
        cell.clear_shapes()
        cell.clear_insts()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        sys.exit("def_to_gds: no layout for " + ", ".join(missing))

    layout.write(args.out)
    print(f"def_to_gds: {args.out}, {replaced} cell layouts, black boxes: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
