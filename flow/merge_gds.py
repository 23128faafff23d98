# ------------------------------------------------------------------------------
# merge_gds.py : final GDS from the routed DEF and the cell layouts
# ------------------------------------------------------------------------------
# Run by KLayout with -rd def_file, out, tech, lefs and gds (lists separated
# by spaces). The DEF's abstract cells are replaced by the layouts of the cell
# and SRAM GDS files, and pin shapes are copied from datatype 16 to drawing
# datatype 20, so that a parent's wires join them.
import sys

import klayout.db as db

metal_layers = [67, 68, 69, 70, 71, 72]
pin_datatype = 16
drawing_datatype = 20

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

drawn = set()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, gds_options)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted((used & macros) - drawn)
if missing:
    print("merge_gds: no layout for " + " ".join(missing[:20]))
    sys.exit(1)

# Pin shapes also on drawing
for layer in metal_layers:
    pins = layout.find_layer(layer, pin_datatype)
    if pins is None:
        continue
    drawing = layout.layer(layer, drawing_datatype)
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(out)
print("merge_gds: wrote %s with top cell %s" % (out, top.name))
