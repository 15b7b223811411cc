#!/usr/bin/env python3
# ==========================================================================
# spare_map.py
# Layout picture of one level marking its spare groups
# ==========================================================================

import argparse
import math
import os
import re
import sys

from png_draw import BLACK, TEXT_SCALE, WHITE, Canvas, Geometry, text_width

SPARE_NAME = re.compile(r"spare_g(\d+)_(.+)")
TIE_NAME = re.compile(r"tie_\d+")
PLACEMENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROTATED = ("E", "W", "FE", "FW")

CELL_EMPTY = (255, 255, 255)
CELL_FULL = (150, 150, 150)
SPARE = (215, 25, 28)
FLOP = (106, 27, 154)
MACRO_FILL = (214, 226, 240)
PARTITION_FILL = (238, 232, 214)
OUTLINE = (60, 60, 60)
CORE = (31, 100, 180)

# Layout in pixels
MARGIN = 14
AXIS_WIDTH = 62
AXIS_HEIGHT = 34
LEGEND_GAP = 28
LEGEND_WIDTH = 400
GROUP_PAD = 4
LABEL_PAD = 3
TETHER = 40


class MapError(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f"no LEF at {path}")
        kind = name = pin = None
        found = 0
        properties = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                properties = not properties
            elif properties:
                continue
            elif len(words) >= 2 and (words[0] == "MACRO" or words[0] == "SITE" and kind is None):
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"size": None, "class": None, "pins": {}}
                    found += 1
            elif words[:2] == ["END", name]:
                kind = name = pin = None
            elif kind and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif kind == "MACRO" and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                macros[name]["pins"][pin][words[0].lower()] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif kind == "MACRO" and len(words) >= 2 and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        if not found:
            raise MapError(f"{path} holds no MACRO")
    unsized = [name for name, macro in macros.items() if macro["size"] is None]
    if unsized:
        raise MapError(f"LEF gives no SIZE for {', '.join(unsized[:5])}")
    return macros, sites


def read_def(path, nets=False):
    if not os.path.isfile(path):
        raise MapError(f"no DEF at {path}")
    layout = {"path": path, "design": None, "dbu": None, "die": None, "rows": [], "components": {},
              "nets": {}}
    section = None
    ended = set()
    statement = []
    net = None
    connecting = False
    for number, line in enumerate(open(path), start=1):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) < 4:
                    raise MapError(f"{path}:{number}: unparsed DIEAREA {stripped!r}")
                layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if not match:
                    raise MapError(f"{path}:{number}: unparsed ROW {stripped[:80]!r}")
                site, *values = match.groups()
                layout["rows"].append((site, *(int(value) for value in values)))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS" and nets:
                section = "NETS"
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break
            continue

        if stripped.startswith("END " + section):
            ended.add(section)
            section = None
            if not nets and "COMPONENTS" in ended:
                break
            continue

        if section == "COMPONENTS":
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = PLACEMENT.match(text)
            if not match:
                raise MapError(f"{path}:{number}: component without a placement: {text[:100]!r}")
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient)
            continue

        # Connections come before the first option of a net, and its
        # routing follows that option.
        if stripped.startswith("- "):
            net = stripped.split()[1]
            layout["nets"][net] = []
            stripped = stripped[2 + len(net):]
            connecting = True
        if connecting:
            head = re.split(r"(?:^|\s)\+\s", stripped, maxsplit=1)
            layout["nets"][net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
            connecting = len(head) == 1 and not stripped.endswith(";")

    if layout["dbu"] is None or layout["die"] is None:
        raise MapError(f"{path} has no UNITS or DIEAREA line")
    if "COMPONENTS" not in ended:
        raise MapError(f"{path} has no COMPONENTS section, or it does not end")
    if nets and "NETS" not in ended:
        raise MapError(f"{path} has no NETS section, or it does not end")
    return layout


def plain(name):
    return name.replace("\\", "")


def footprint(component, macros, dbu):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def spare_groups(layout):
    groups = {}
    for name, component in layout["components"].items():
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((name, match.group(2), component))
    if not groups:
        raise MapError(f"{layout['path']} holds no spare group (no instance spare_gNN_*)")
    return groups


def core_box(layout, sites):
    if not layout["rows"]:
        raise MapError(f"{layout['path']} has no ROW, so no core outline")
    dbu = layout["dbu"]
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise MapError(f"site {site} of the rows is in none of the LEFs")
        width, height = sites[site]
        boxes.append((x / dbu, y / dbu, x / dbu + (across - 1) * step_x / dbu + width,
                      y / dbu + (up - 1) * step_y / dbu + height))
    return tuple(function(box[index] for box in boxes) for index, function in enumerate((min, min, max, max)))


# ==========================================================================
# Drawing
# ==========================================================================

def shade_cells(canvas, geometry, boxes, bin_um):
    width, height = geometry.width, geometry.height
    scale = geometry.per_um
    top = geometry.die[1]
    coverage = [0.0] * (width * height)
    for x0, y0, x1, y1 in boxes:
        left, right = x0 * scale, x1 * scale
        upper, lower = (top - y1) * scale, (top - y0) * scale
        for row in range(max(0, int(upper)), min(height, math.ceil(lower))):
            span = min(lower, row + 1) - max(upper, row)
            base = row * width
            for column in range(max(0, int(left)), min(width, math.ceil(right))):
                coverage[base + column] += span * (min(right, column + 1) - max(left, column))

    # Mean over square bins of whole pixels
    step = max(1, round(bin_um * scale))
    if step > 1:
        for upper in range(0, height, step):
            rows = range(upper, min(height, upper + step))
            for left in range(0, width, step):
                columns = range(left, min(width, left + step))
                mean = sum(coverage[row * width + column] for row in rows for column in columns)
                mean /= len(rows) * len(columns)
                for row in rows:
                    coverage[row * width + left:row * width + columns[-1] + 1] = [mean] * len(columns)

    palette = [bytes(round(empty + (full - empty) * level / 255) for empty, full in zip(CELL_EMPTY, CELL_FULL))
               for level in range(256)]
    for row in range(height):
        line = b"".join(palette[min(255, round(value * 255))] for value in coverage[row * width:(row + 1) * width])
        start = ((geometry.top + row) * canvas.width + geometry.left) * 3
        canvas.pixels[start:start + len(line)] = line


def pixel_box(geometry, box):
    x0, y0, x1, y1 = box
    left, right = geometry.column(x0), geometry.column(x1)
    upper, lower = geometry.row(y1), geometry.row(y0)
    return left, upper, max(right, left + 1), max(lower, upper + 1)


# Lines of a hierarchical name broken after its dots, or None when a part
# is wider than the room
def wrap_name(name, room, scale):
    limit = (room + scale) // (6 * scale)
    lines = [""]
    for piece in re.split(r"(?<=\.)", name):
        if len(piece) > limit:
            return None
        if len(lines[-1]) + len(piece) > limit:
            lines.append("")
        lines[-1] += piece
    return lines


def draw_block(canvas, left, upper, right, lower, name, fill):
    canvas.fill(left, upper, right, lower, fill)
    canvas.frame(left, upper, right, lower, OUTLINE, 2)
    name = name.upper()
    room = right - left - 12
    height = lower - upper - 12

    # One line, else up the side of a tall block, else broken after dots,
    # else small
    lines = wrap_name(name, room, TEXT_SCALE)
    if (not lines or len(lines) > 1) and height > room and text_width(name) <= height:
        canvas.text_up(left + 6, lower - 6, name, OUTLINE)
        return
    scale = TEXT_SCALE
    if not lines or len(lines) * 9 * scale > height:
        scale = 1
        lines = wrap_name(name, room, scale)
        if not lines or len(lines) * 9 > height:
            limit = max(1, (room + 1) // 6)
            lines = [name[start:start + limit] for start in range(0, len(name), limit)]
    for index, line in enumerate(lines):
        canvas.text(left + 6, upper + 6 + index * 9 * scale, line, OUTLINE, scale)


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def place_label(canvas, frame, label, taken, limits):
    width = text_width(label) + 2 * LABEL_PAD
    height = 7 * TEXT_SCALE + 2 * LABEL_PAD
    left, upper, right, lower = frame
    middle = (upper + lower - height) // 2
    choices = [(left, upper - height), (right - width, upper - height), (left, lower), (right - width, lower),
               (right, middle), (left - width, middle), (right, upper - height), (left - width, upper - height),
               (right, lower), (left - width, lower)]
    chosen = None
    for x, y in choices:
        box = (x, y, x + width, y + height)
        inside = limits[0] <= x and x + width <= limits[2] and limits[1] <= y and y + height <= limits[3]
        if inside and not overlaps(box, taken):
            chosen = box
            break
    if chosen is None:
        x, y = choices[0]
        chosen = (x, y, x + width, y + height)
    canvas.fill(*chosen, SPARE)
    canvas.text(chosen[0] + LABEL_PAD, chosen[1] + LABEL_PAD, label, WHITE)
    taken.append(chosen)


def tick_step(length):
    for step in (10, 20, 25, 50, 100, 200, 250, 500, 1000, 2000, 5000):
        if length / step <= 8:
            return step
    return length


def draw_axes(canvas, geometry, die):
    step = tick_step(max(die[2] - die[0], die[3] - die[1]))
    bottom = geometry.top + geometry.height
    for x in range(math.ceil(die[0] / step) * step, int(die[2]) + 1, step):
        column = geometry.column(x - die[0])
        canvas.fill(column, bottom + 1, column + 1, bottom + 6, BLACK)
        canvas.text(column - text_width(str(x)) // 2, bottom + 9, str(x), BLACK)
    for y in range(math.ceil(die[1] / step) * step, int(die[3]) + 1, step):
        row = geometry.row(y - die[1])
        canvas.fill(geometry.left - 6, row, geometry.left - 1, row + 1, BLACK)
        canvas.text(geometry.left - 10 - text_width(str(y)), row - 7, str(y), BLACK)


def legend_items(has_partitions, bin_um):
    items = [("cells", f"CELLS PER {bin_um:g} um BIN"), ("spare", "SPARE CELL"),
             ("flop", "SPARE FLOP, LINE TO ITS GATES"), ("group", "SPARE GROUP NN"), ("macro", "SRAM MACRO")]
    if has_partitions:
        items.append(("partition", "HARDENED PARTITION"))
    items += [("core", "CORE, EXTENT OF THE ROWS"), ("die", "DIE")]
    return items


def draw_swatch(canvas, x, y, kind):
    if kind == "cells":
        for step in range(24):
            level = step / 23
            shade = tuple(round(empty + (full - empty) * level) for empty, full in zip(CELL_EMPTY, CELL_FULL))
            canvas.fill(x + step, y, x + step + 1, y + 14, shade)
        canvas.frame(x, y, x + 24, y + 14, OUTLINE)
    elif kind in ("spare", "flop"):
        canvas.fill(x + 6, y + 2, x + 18, y + 12, SPARE if kind == "spare" else FLOP)
    elif kind == "group":
        canvas.frame(x, y, x + 24, y + 14, SPARE, 2)
        canvas.fill(x + 8, y + 4, x + 16, y + 10, SPARE)
    elif kind in ("macro", "partition"):
        canvas.fill(x, y, x + 24, y + 14, MACRO_FILL if kind == "macro" else PARTITION_FILL)
        canvas.frame(x, y, x + 24, y + 14, OUTLINE, 2)
    elif kind == "core":
        canvas.frame(x, y, x + 24, y + 14, CORE)
    else:
        canvas.frame(x, y, x + 24, y + 14, BLACK, 2)


def legend_lines(items, notes, room):
    lines = [[]]
    used = 0
    for kind, label in items:
        width = 34 + text_width(label) + 30
        if lines[-1] and used + width > room:
            lines.append([])
            used = 0
        lines[-1].append((kind, label))
        used += width
    lines.append([])
    for note in notes:
        for word in note.split():
            if lines[-1] and text_width(lines[-1][0][1] + " " + word) > room:
                lines.append([])
            if lines[-1]:
                lines[-1][0] = (None, lines[-1][0][1] + " " + word)
            else:
                lines[-1].append((None, word))
        lines.append([])
    return [line for line in lines if line]


def draw_legend(canvas, x, y, lines):
    for line in lines:
        left = x
        for kind, label in line:
            if kind:
                draw_swatch(canvas, left, y, kind)
                left += 34
            left = canvas.text(left, y, label, BLACK) + 30
        y += 26


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Draws one level from its DEF, with the spare groups marked over the standard cells.",
        epilog="Seen to fail: make spare-maps SPARE_TOP_DEF=FILE, with FILE a copy of the top's DEF "
               "without its spare_g lines (no spare group, exit 1).")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF of cells, macros or partitions in the DEF, repeatable")
    parser.add_argument("--partition", action="append", default=None,
                        help="master drawn as a hardened partition, repeatable (eq_channel)")
    parser.add_argument("--title", help="title line, by default the design's name")
    parser.add_argument("--bin-um", type=float, default=7.56, help="side of a density bin, two rows")
    parser.add_argument("--width", type=int, default=1400, help="width of the picture in pixels")
    parser.add_argument("--max-map-height", type=int, default=1400, help="tallest map in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    partitions = set(args.partition or ["eq_channel"])

    try:
        if args.bin_um < 0:
            raise MapError("--bin-um must not be negative")
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_path)
        if not layout["components"]:
            raise MapError(f"{args.def_path} has an empty COMPONENTS section")
        unknown = sorted({component[0] for component in layout["components"].values()} - set(macros))
        if unknown:
            raise MapError(f"masters in none of the LEFs: {', '.join(unknown[:5])}")
        groups = spare_groups(layout)
        core = core_box(layout, sites)
    except MapError as error:
        print(f"FAIL spare-map: {error}")
        return 1

    # Footprints by kind, in um from the die's lower-left corner
    dbu = layout["dbu"]
    die = tuple(value / dbu for value in layout["die"])

    def relative(box):
        return box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]

    spare_names = {name for members in groups.values() for name, _, _ in members}
    cells = []
    blocks = []
    skipped = 0
    for name, component in layout["components"].items():
        kind = macros[component[0]]["class"] or ""
        if kind.startswith("BLOCK"):
            blocks.append((relative(footprint(component, macros, dbu)), plain(name), component[0] in partitions))
        elif kind == "CORE SPACER":
            skipped += 1
        elif name not in spare_names:
            cells.append(relative(footprint(component, macros, dbu)))

    # Page, with the legend beside a tall map and below a wide one
    size = (die[2] - die[0], die[3] - die[1])
    tall = size[1] > size[0]
    left = MARGIN + AXIS_WIDTH
    room = args.width - left - MARGIN - (LEGEND_GAP + LEGEND_WIDTH if tall else 0)
    map_width = round(min(room, args.max_map_height * size[0] / size[1]))
    geometry = Geometry(size, map_width, left, MARGIN + 7 * TEXT_SCALE + 16)
    tie_count = sum(1 for members in groups.values() for _, role, _ in members if TIE_NAME.fullmatch(role))
    notes = [f"{len(groups)} GROUPS OF {len(spare_names)} SPARE CELLS, {tie_count} OF THEM TIE CELLS.",
             f"FILL AND DECAP CELLS ({skipped}) ARE NOT DRAWN.", "X AND Y IN um."]
    items = legend_items(any(block[2] for block in blocks), args.bin_um)
    if tall:
        legend = legend_lines(items, notes, LEGEND_WIDTH)
        legend_at = (left + geometry.width + LEGEND_GAP, geometry.top)
        width = legend_at[0] + LEGEND_WIDTH + MARGIN
        height = max(geometry.top + geometry.height + AXIS_HEIGHT, legend_at[1] + 26 * len(legend)) + MARGIN
    else:
        legend = legend_lines(items, notes, geometry.width)
        legend_at = (left, geometry.top + geometry.height + AXIS_HEIGHT + 10)
        width = left + geometry.width + MARGIN
        height = legend_at[1] + 26 * len(legend) + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, args.title or f"{layout['design'].upper()} SPARE GROUPS", BLACK)

    # Cells, blocks, outlines
    shade_cells(canvas, geometry, cells, args.bin_um)
    for box, name, partition in blocks:
        draw_block(canvas, *pixel_box(geometry, box), name, PARTITION_FILL if partition else MACRO_FILL)
    canvas.frame(*pixel_box(geometry, relative(core)), CORE)
    canvas.frame(geometry.left - 2, geometry.top - 2, geometry.left + geometry.width + 2,
                 geometry.top + geometry.height + 2, BLACK, 2)
    draw_axes(canvas, geometry, die)

    # Spare groups, the frames first so that the labels avoid them and the
    # blocks. Small cells get two pixels, so that a group at the top still
    # shows. A flop placed away from its gates is tied to their centre by a
    # line, since the frames of neighbouring groups then overlap.
    frames = {}
    tethers = []
    for number, members in sorted(groups.items()):
        gates = []
        flops = []
        for name, _, component in members:
            box = pixel_box(geometry, relative(footprint(component, macros, dbu)))
            (flops if "CLK" in macros[component[0]]["pins"] else gates).append(box)
        for boxes, colour in ((gates, SPARE), (flops, FLOP)):
            for x0, y0, x1, y1 in boxes:
                canvas.fill(x0, y0, max(x1, x0 + 2), max(y1, y0 + 2), colour)
        pixels = gates + flops
        frames[number] = (min(box[0] for box in pixels) - GROUP_PAD, min(box[1] for box in pixels) - GROUP_PAD,
                          max(box[2] for box in pixels) + GROUP_PAD, max(box[3] for box in pixels) + GROUP_PAD)
        if gates:
            centre = (sum(box[0] + box[2] for box in gates) // (2 * len(gates)),
                      sum(box[1] + box[3] for box in gates) // (2 * len(gates)))
            for x0, y0, x1, y1 in flops:
                if abs((x0 + x1) // 2 - centre[0]) + abs((y0 + y1) // 2 - centre[1]) > TETHER:
                    tethers.append(((x0 + x1) // 2, (y0 + y1) // 2, *centre))
    for frame in frames.values():
        canvas.frame(*frame, SPARE, 2)
    for tether in tethers:
        canvas.line(*tether, FLOP, 2)
    taken = list(frames.values()) + [pixel_box(geometry, box) for box, _, _ in blocks]
    limits = (geometry.left, geometry.top, geometry.left + geometry.width, geometry.top + geometry.height)
    for number, frame in sorted(frames.items()):
        place_label(canvas, frame, f"{number:02d}", taken, limits)

    draw_legend(canvas, *legend_at, legend)
    canvas.save(args.out)
    print(f"{layout['design']}: {len(groups)} spare groups, {len(spare_names)} cells ({tie_count} tie cells), "
          f"{len(cells)} other cells, {len(blocks)} blocks, from {args.def_path}")
    print(f"wrote {args.out} ({width} x {height} px, {geometry.per_um:.3f} px a um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
