# GDS of the routed design: the final DEF with the cells' and the SRAM's own layout

import sys

import pya

lef_paths = lef_files.split()
gds_paths = gds_files.split()

# DEF with the technology's layer map
# LEF files are given with their full paths, since the technology file
# would look for them beside the DEF.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# The DEF brings each cell and the SRAM as a LEF outline with pins. Their
# contents are cleared and read again from the kit's GDS under the same name.
masters = {layout.cell(index).name for index in top.called_cells()}
vias = {name for name in masters if name.startswith("VIA_") or name.startswith("via")}
for name in masters - vias:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_paths:
    layout.read(path, merge)

# The kit's GDS brings every cell of the library; those that the design
# does not use would stand as further top cells.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in masters - vias if layout.cell(name).is_empty())
if empty:
    print(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:10])}")
    sys.exit(1)

# Pin shapes
# The top's pins come on the pin datatype (16) only. They are copied to the
# drawing datatype (20) so that the wires that end on them are whole.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is not None:
        top.shapes(layout.layer(metal, 20)).insert(top.shapes(pin))

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {len(masters - vias)} cells and {len(vias)} vias merged")
