# ==========================================================================
# check_offgrid.py
# Drawing grid of every shape outside the kit's macros
# ==========================================================================
#
# Run by KLayout in batch mode:
#
#   klayout -b -r scripts/check_offgrid.py -rd gds=FILE -rd macros="PATTERN ..." \
#       [-rd grid_nm=5] [-rd report=FILE]
#
# Every vertex of every shape in the GDS, through the whole hierarchy, must
# lie on the drawing grid. Shapes inside cells that match one of the macro
# patterns are counted apart and do not fail the check: they are the kit's
# own layouts, which the sign-off command takes as black boxes.

import sys

import pya

GRID_NM = int(globals().get("grid_nm", "5"))
PATTERNS = globals().get("macros", "").split()
REPORT = globals().get("report", "")


def fail(message):
    print(f"FAIL offgrid: {message}")
    sys.exit(1)


try:
    GDS = gds
except NameError:
    fail("no GDS given (-rd gds=FILE)")

layout = pya.Layout()
try:
    layout.read(GDS)
except RuntimeError as error:
    fail(f"{GDS}: {error}")
if layout.dbu > GRID_NM / 1000.0:
    fail(f"database unit {layout.dbu} um is coarser than the grid")
step = round(GRID_NM / 1000.0 / layout.dbu)
top = layout.top_cell()
if top is None:
    fail(f"{GDS} has no single top cell")

macro_cells = [cell for cell in layout.each_cell()
               if any(pya.GlobPattern(pattern).match(cell.name) is not None for pattern in PATTERNS)]
store = pya.DeepShapeStore()


# Off-grid vertices of a layer under a cell, in hierarchical mode so that
# a cell placed many times is checked once
def off_grid(cell, layer, skip):
    shapes = pya.RecursiveShapeIterator(layout, cell, layer)
    if skip:
        shapes.unselect_cells([skipped.cell_index() for skipped in skip])
    return pya.Region(shapes, store).grid_check(step, step).count()


lines = []
total = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    outside = off_grid(top, layer, macro_cells)
    total += outside
    if outside:
        lines.append(f"{info.layer}/{info.datatype:<6} {outside:>8}")

# The macros' own layouts, each counted once however often it is placed
macro_lines = []
for cell in macro_cells:
    if any(parent in [macro.cell_index() for macro in macro_cells] for parent in cell.each_parent_cell()):
        continue
    own = sum(off_grid(cell, layer, []) for layer in layout.layer_indexes())
    macro_lines.append(f"{cell.name}: {own} off-grid vertices in its own layout")

header = [f"GDS {GDS}, top cell {top.name}, grid {GRID_NM} nm",
          f"macro cells set apart: {len(macro_cells)} matching {' '.join(PATTERNS) or 'nothing'}",
          f"{'layer':<11} {'off-grid':>8}"]
text = "\n".join(header + lines + [f"off-grid vertices outside the macros {total}"] + macro_lines)
print(text)
if REPORT:
    with open(REPORT, "w") as channel:
        channel.write(text + "\n")
if total:
    fail(f"{total} off-grid vertices outside the kit's macros")
print("PASS offgrid: every vertex outside the kit's macros is on the grid")
