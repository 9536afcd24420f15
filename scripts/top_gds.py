"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

Run inside KLayout:
    klayout -zz -r scripts/top_gds.py -rd def=DEF -rd out=GDS -rd tech=LYT
        -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds BLOCK.gds ..."
        -rd empty="fakeregfile_*"

Every cell that the DEF places must get its layout from one of the GDS files,
except those whose names match a pattern in empty (black boxes).
"""

import fnmatch
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = words("lefs")
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.top_cell()

    sources = {}
    libraries = []
    for path in words("gds"):
        library = pya.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell))

    # the LEF macros need a layout; via cells carry their own shapes
    macros = set()
    for path in words("lefs"):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macros.add(fields[1])

    black_boxes = words("empty")
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = []
    replaced = 0
    for name in sorted(used):
        cell = layout.cell(name)
        if name in sources:
            library, source = sources[name]
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif name in macros and not any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes):
            missing.append(name)

    # cells that the blocks' own layouts bring in may be black boxes too
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in sources \
                and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
            if cell.name not in missing:
                missing.append(cell.name)

    if missing:
        sys.stderr.write("top_gds: no layout for %d cells: %s\n" % (len(missing), " ".join(missing[:20])))
        sys.exit(1)

    top.name = globals().get("top", top.name)
    # the name may end in .new while it is written
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out, save)
    print("top_gds: %s written, %d cells from %d libraries" % (out, replaced, len(libraries)))


main()
