# ==========================================================================
# gds.py
# GDS of urial_eq from its DEF and cell layouts
# ==========================================================================

import os
import sys

import pya

KIT_GDS = kit_gds.split()
BLOCK_GDS = blocks.split()
SCRATCH = os.path.dirname(os.path.abspath(out))

# --------------------------------------------------------------------------
# DEF with the views of every cell
# --------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.dbu = 0.001
lefdef.via_cellname_prefix = "VIA_"
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Cells that the DEF placed carry only their LEF views, which the real
# layouts replace. The DEF's own via cells stay.
placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()

# --------------------------------------------------------------------------
# Kit layouts
# --------------------------------------------------------------------------
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
kit_cells = set()
for path in KIT_GDS:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# A partition's own via and generated cells can share names with the top's,
# so every cell of it that is not the kit's is renamed under its top cell.
for path in BLOCK_GDS:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and cell.name not in kit_cells:
            cell.name = f"{block_top.name}_{cell.name}"
    staged = os.path.join(SCRATCH, f"{block_top.name}_renamed.gds")
    block.write(staged)
    layout.read(staged, merge)

# --------------------------------------------------------------------------
# Checks and output
# --------------------------------------------------------------------------
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print(f"no layout for {len(empty)} cells: {', '.join(empty[:10])}")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(placed)} cells placed, {len(BLOCK_GDS)} block layouts")
