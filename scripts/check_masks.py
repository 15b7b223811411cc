# ==========================================================================
# check_masks.py
# GDS layers that differ between two layouts of a level
# ==========================================================================

import re
import sys
import time

import pya

CHANGEABLE_PURPOSES = ("drawing", "pin", "label", "text")


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


def parameter(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given (-rd {name}=...)")
    return value


BEFORE = parameter("before")
AFTER = parameter("after")
LAYER_FILE = parameter("layers")
CHANGEABLE = parameter("changeable", "Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3").split()
THREADS = int(parameter("threads", "4"))
REPORT = parameter("report", "")
started = time.time()


# ==========================================================================
# Inputs
# ==========================================================================

# Kit names by GDS layer and datatype, from the layer properties file
def kit_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"layer properties: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        fail(f"{path} names no layer")
    return names


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


names = kit_names(LAYER_FILE)
before, before_top = read(BEFORE)
after, after_top = read(AFTER)
if before_top.name != after_top.name:
    fail(f"top cells differ: {before_top.name} and {after_top.name}")
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ: {before.dbu} and {after.dbu} um")

keys = sorted({(info.layer, info.datatype) for layout in (before, after)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})


# ==========================================================================
# Comparison
# ==========================================================================

# Windows in a cell's coordinates outside which its flat contents are the
# same in both layouts: its own shapes and texts that differ, instances
# in one layout only, and the windows of matched instances placed. Cells
# are matched by name and instances by cell, placement and array.
def own_region(cell, index):
    return pya.Region() if index is None else pya.Region(cell.shapes(index))


def own_texts(cell, index):
    if index is None:
        return set()
    return {(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(index).each(pya.Shapes.STexts)}


def instances(cell):
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
        found.setdefault(key, []).append(instance)
    return found


def elements(instance):
    if not instance.is_regular_array():
        return [instance.cplx_trans]
    return [pya.ICplxTrans(1.0, 0.0, False, instance.a * column + instance.b * row) * instance.cplx_trans
            for column in range(instance.na) for row in range(instance.nb)]


pairs = [(before.find_layer(*key), after.find_layer(*key)) for key in keys]
windows = {}


def differing_windows(before_cell, after_cell):
    if before_cell.name in windows:
        return windows[before_cell.name]
    found = pya.Region()
    for before_index, after_index in pairs:
        found += (own_region(before_cell, before_index) ^ own_region(after_cell, after_index)).extents()
        for _, x, y in own_texts(before_cell, before_index) ^ own_texts(after_cell, after_index):
            found.insert(pya.Box(x - 1, y - 1, x + 1, y + 1))
    before_instances = instances(before_cell)
    after_instances = instances(after_cell)
    for key in set(before_instances) | set(after_instances):
        old = before_instances.get(key, [])
        new = after_instances.get(key, [])
        for instance in old[len(new):] + new[len(old):]:
            found.insert(instance.bbox())
        below = differing_windows(old[0].cell, new[0].cell) if old and new else pya.Region()
        for instance in old[:len(new)] if not below.is_empty() else []:
            for trans in elements(instance):
                found += below.transformed(trans)
    windows[before_cell.name] = found.merged()
    return windows[before_cell.name]


window = differing_windows(before_top, after_top)


# Flat shapes and texts of a layer that touch the windows
def flat_region(layout, top, index):
    if index is None or window.is_empty():
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, top, index, window, True)
    region = pya.Region(shapes)
    region.threads = THREADS
    return region & window


def flat_texts(layout, top, index):
    found = set()
    if index is None or window.is_empty():
        return found
    shapes = pya.RecursiveShapeIterator(layout, top, index, window, True)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def changeable(name):
    base, _, purpose = name.partition(".")
    return base in CHANGEABLE and purpose in CHANGEABLE_PURPOSES


rows = []
equal = []
for key, (before_index, after_index) in zip(keys, pairs):
    difference = flat_region(before, before_top, before_index) ^ flat_region(after, after_top, after_index)
    text_count = len(flat_texts(before, before_top, before_index) ^ flat_texts(after, after_top, after_index))
    name = names.get(key, "-")
    if difference.is_empty() and not text_count:
        equal.append(f"{key[0]}/{key[1]} {name}")
        continue
    area = difference.area() * before.dbu * before.dbu
    rows.append((key, name, difference.count(), area, text_count, "changeable" if changeable(name) else "HELD"))


# ==========================================================================
# Report
# ==========================================================================

lines = [f"before  {BEFORE}",
         f"after   {AFTER}",
         f"top cell {before_top.name}, {len(keys)} GDS layers, database unit {before.dbu:g} um, "
         f"threads {THREADS}, {time.time() - started:.0f} s",
         f"compared flat in {window.count()} windows of {window.area() * before.dbu * before.dbu:.1f} um2, "
         "equal outside them by cell and instance",
         f"changeable: {' '.join(CHANGEABLE)} as {', '.join(CHANGEABLE_PURPOSES)}",
         "",
         f"{'GDS layer':<10} {'kit layer':<20} {'polygons':>9} {'area (um2)':>12} {'texts':>6}  verdict"]
for key, name, count, area, text_count, verdict in rows:
    lines.append(f"{f'{key[0]}/{key[1]}':<10} {name:<20} {count:>9} {area:>12.3f} {text_count:>6}  {verdict}")
lines += ["", f"equal in both ({len(equal)}): {', '.join(equal)}"]
text = "\n".join(lines)
print(text)
if REPORT:
    with open(REPORT, "w") as handle:
        handle.write(text + "\n")

held = [f"{key[0]}/{key[1]} {name}" for key, name, _, _, _, verdict in rows if verdict == "HELD"]
if held:
    fail(f"held layers differ: {', '.join(held)}")
if not rows:
    fail("the two layouts are equal on every layer, so no ECO is compared")
print(f"PASS masks: {len(rows)} layers differ, all of them changeable")
