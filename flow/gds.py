# GDS merge of the routed design

import re
import sys

import pya


def read_inputs(path):
    inputs = {"lyt": "", "lef": [], "gds": [], "allow_empty": ""}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if isinstance(inputs.get(key), list):
                inputs[key].append(value)
            elif key:
                inputs[key] = value
    return inputs


def merge(settings):
    top = settings["top"]
    inputs = read_inputs(settings["inputs"])
    empty_ok = re.compile(inputs["allow_empty"] or "(?!)")

    # read the DEF with every LEF named by its full path
    # The technology file's own LEF paths count from the DEF's folder, and a DEF read from
    # elsewhere would lose its vias with only a warning.
    tech = pya.Technology()
    tech.load(inputs["lyt"])
    options = tech.load_layout_options
    options.lefdef_config.lef_files = inputs["lef"]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(settings["def"], options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"gds: the DEF has no cell {top}")
        return 1
    print(f"gds: read {settings['def']}")

    # empty the cells that the libraries' layouts replace
    # Vias and fill made from the DEF are kept.
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    # merge the cell and macro layouts
    for path in inputs["gds"]:
        print(f"gds: merging {path}")
        layout.read(path)

    # copy the design's tree alone into a new layout
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    # check for empty and orphan cells
    errors = 0
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if empty_ok.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1

    merged.write(settings["out"])
    print(f"gds: wrote {settings['out']} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


# The settings come as globals from klayout's -rd options.
sys.exit(merge(globals()))
