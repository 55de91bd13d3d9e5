# ============================================================================
# merge_gds.py  Routed DEF streamed out with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
cell_layouts = [os.path.abspath(path) for path in [os.environ["KIT_CELL_GDS"]] + os.environ["KIT_SRAM_GDS"].split()]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Cells take their layout from the kit's GDS files, not from the LEF
# abstracts. The layer map puts pins on the drawing datatype as well as on
# the pin one, so that wires of a parent join them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["KIT_LAYER_MAP"]
config.read_lef_with_def = False
# Relative LEF paths would count from the DEF's folder.
lefs = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF has no cell {design}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell placed in the top must have come with a layout.
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# The top's own pins are drawn on the drawing datatype too, in case the
# map left any on the pin datatype alone.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    pins = top.shapes(layout.layer(info))
    drawing = top.shapes(layout.layer(info.layer, 20))
    for shape in pins.each():
        drawing.insert(shape)
        copied += 1
print(f"pin shapes copied to the drawing datatype: {copied}")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

layout.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}: {layout.cells()} cells")
