# ---------------------------------------------------------------------------
# merge_gds.py - layout stream from a routed DEF and cell layouts
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/lib/merge_gds.py -rd tech=LYT -rd design_def=DEF
#   -rd top=NAME -rd lefs='LEF ...' -rd cells='GDS ...' -rd empty=REGEX
#   -rd out=GDS

import re
import sys

import pya


def merge(tech_file, def_file, top_name, lef_files, cell_files, empty_pattern, out_file):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # The technology names its LEF by a path from the flow's own folder, so
    # every LEF is given here by its full path.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"error: no cell {top_name} in {def_file}")
        return 1

    # Cells of the DEF hold LEF abstracts: empty them and mark them as
    # placeholders for the layouts to come; keep the vias. A cell that a
    # block's layout brings again keeps the layout read first, so the
    # kit's cells inside a block are not drawn twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    reading = pya.LoadLayoutOptions()
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in cell_files:
        layout.read(path, reading)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    faults = 0
    allowed = re.compile(empty_pattern) if empty_pattern else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout, as allowed")
            else:
                print(f"error: {cell.name} has no layout")
                faults += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            faults += 1

    # No time stamps, so that the same layout gives the same file
    if faults == 0:
        options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        merged.write(out_file, options)
        print(f"wrote {out_file}: {merged.cells()} cells")
    return faults


sys.exit(merge(tech, design_def, top, lefs.split(), cells.split(), empty, out))
