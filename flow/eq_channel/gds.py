# ==========================================================================
# gds.py
# GDS merge of the final eq_channel DEF in KLayout
# ==========================================================================

import sys

import pya

# Variables from -rd: def_file, gds_out, tech_file, map_file, lef_files,
# cell_gds (all space-separated lists where plural)
lef_list = lef_files.split()
gds_list = cell_gds.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEFs and map relative to the DEF, so both
# are given here with full paths.
lefdef.map_file = map_file
lefdef.lef_files = lef_list
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell and macro layouts
# --------------------------------------------------------------------------
library = pya.Layout()
for path in gds_list:
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------
layout.write(gds_out)
print("wrote %s: top %s, %d cells" % (gds_out, top.name, layout.cells()))
