# ----------------------------------------------------------------------------
# 6_gds.py  Routed DEF merged with the cell and SRAM layouts
# ----------------------------------------------------------------------------

import sys

import pya

# ---------------------------------------------------------------- read the DEF
# Cells come in empty, under their own names, and take their drawn layout
# from the GDS files below.  The map file puts every pin on the pin
# datatype as well as on the drawing, with its label.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# ---------------------------------------------------------------- merge
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for path in cell_layouts.split():
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name in placeholders and cell.is_empty() and cell.child_cells() == 0)
if empty:
    print("gds: no layout for %d cells: %s" % (len(empty), " ".join(empty[:20])))
    sys.exit(1)

# Cells of the kit's files that the block does not use are dropped.
used = {top.cell_index()} | set(top.called_cells())
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

# ---------------------------------------------------------------- write
if len(layout.top_cells()) != 1:
    print("gds: %d top cells" % len(layout.top_cells()))
    sys.exit(1)
# Without time stamps the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_gds, save)
print("gds: wrote %s, top cell %s, %d cells" % (out_gds, top.name, layout.cells()))
