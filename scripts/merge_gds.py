# ============================================================================
# merge_gds.py
# Final GDS from the routed DEF and the cell layouts
# ============================================================================
#
# Run by KLayout in batch mode, with these variables given by -rd:
#   tech     platform .lyt (layer map and LEF/DEF reader options)
#   lefs     technology, cell and macro LEF files, separated by spaces
#   def_file routed DEF
#   gds      GDS files of the standard cells, separated by spaces
#   empty    regular expression of cells that may have no layout
#   top      name of the top cell
#   out      GDS to write

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # LEF paths in the .lyt count from the DEF's folder, so they are given
    # here in full instead, or the GDS would lose its vias
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"GDS no cell {top} in {def_file}")
        return 1

    # The cells from LEF are abstracts: empty them, keeping the vias, and
    # fill them from the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    errors = 0
    allowed = re.compile(empty) if empty else None
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"GDS {cell.name} has no layout and stays empty")
            else:
                print(f"GDS error: {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"GDS error: {cell.name} is placed nowhere")
            errors += 1

    merged.write(out)
    print(f"GDS wrote {out}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
