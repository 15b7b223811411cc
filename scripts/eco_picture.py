#!/usr/bin/env python3
# ==========================================================================
# eco_picture.py
# Picture of an ECO's spare groups and edited wires
# ==========================================================================

import argparse
import sys

from png_draw import BLACK, TEXT_SCALE, WHITE, Canvas, Geometry, text_width
from spare_map import (GROUP_PAD, MACRO_FILL, OUTLINE, SPARE, MapError, draw_axes, draw_block, footprint,
                       legend_lines, pixel_box, place_label, plain, read_def, read_lefs, spare_groups)

CELL_FILL = (232, 232, 232)
CELL_EDGE = (200, 200, 200)
TOUCHED = (70, 70, 70)
VIA = (0, 0, 0)
LAYER_COLOURS = {"Metal1": (0, 140, 220), "Metal2": (240, 130, 0), "Metal3": (0, 160, 60), "Metal4": (150, 40, 200)}
OTHER_LAYER = (120, 120, 120)
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Layout in pixels
MARGIN = 14
AXIS_WIDTH = 62
AXIS_HEIGHT = 34
WIRE = 3
VIA_SIZE = 5


# ==========================================================================
# Wiring
# ==========================================================================

# Wires, vias and patches of the named nets as read from the DEF, in
# database units: wires as (layer, points), vias and patches by layer
def read_wiring(path, names):
    wiring = {}
    statement = None
    inside = False
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith("NETS ")
            continue
        if stripped.startswith("END NETS"):
            break
        if statement is None and stripped.startswith("- ") and stripped.split()[1] in names:
            statement = []
        if statement is not None:
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                wiring[text.split()[1]] = parse_routes(text)
                statement = None
    return wiring


def parse_routes(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    wires, vias, patches = [], [], []
    points = None
    layer = None
    last = (0, 0)
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_STARTS
            index += 2 if routing else 1
            if routing:
                layer = tokens[index]
                points = []
                wires.append((layer, points))
                index += 1
            continue
        if not routing or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            points = []
            wires.append((layer, points))
            index += 2
        elif token == "(":
            values = tokens[index + 1:tokens.index(")", index)]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index += len(values) + 2
        elif token == "RECT":
            x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
            patches.append((layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
            index += 7
        elif token == "VIRTUAL":
            points = []
            wires.append((layer, points))
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            vias.append((token, last))
            index += 1
    return {"wires": wires, "vias": vias, "patches": patches}


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Draws the region of an ECO from its DEF: spare groups, the cells on the edited nets and "
                    "those nets' wires by layer.",
        epilog="Seen to fail: an edited-net list naming a net that the DEF lacks (exit 1).")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--edited", required=True, help="edited nets, one a line, as the DEF names them")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF of cells and macros in the DEF, repeatable")
    parser.add_argument("--title", help="title line")
    parser.add_argument("--margin-um", type=float, default=12.0, help="room around the edited wires and cells")
    parser.add_argument("--width", type=int, default=1400, help="widest picture in pixels")
    parser.add_argument("--max-map-height", type=int, default=1500, help="tallest map in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        macros, _ = read_lefs(args.lef)
        layout = read_def(args.def_path, nets=True)
        groups = spare_groups(layout)
        try:
            edited = [line.strip() for line in open(args.edited) if line.strip()]
        except OSError as error:
            raise MapError(f"edited nets: {error}")
        if not edited:
            raise MapError(f"{args.edited} names no net")
        missing = [plain(net) for net in edited if net not in layout["nets"]]
        if missing:
            raise MapError(f"edited nets missing from {args.def_path}: {', '.join(missing[:5])}")
        unknown = sorted({component[0] for component in layout["components"].values()} - set(macros))
        if unknown:
            raise MapError(f"masters in none of the LEFs: {', '.join(unknown[:5])}")
        wiring = read_wiring(args.def_path, set(edited))
        unrouted = [plain(net) for net in edited
                    if len(layout["nets"][net]) > 1 and not wiring.get(net, {}).get("wires")]
        if unrouted:
            raise MapError(f"edited nets without wires: {', '.join(unrouted[:5])}")
    except MapError as error:
        print(f"FAIL eco-picture: {error}")
        return 1

    dbu = layout["dbu"]
    spare_names = {name for members in groups.values() for name, _, _ in members}
    touched = {instance for net in edited for instance, _ in layout["nets"][net] if instance != "PIN"}

    # Cells that a spare cell now drives, other than spares
    fed = set()
    for net in edited:
        connections = layout["nets"][net]
        if any(instance in spare_names and
               macros[layout["components"][instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT"
               for instance, pin in connections):
            fed |= {instance for instance, _ in connections if instance != "PIN" and instance not in spare_names}

    # Region: the edited wires and the cells on them, with a margin
    wiring = {net: wiring.get(net, {"wires": [], "vias": [], "patches": []}) for net in edited}
    points = [point for net in edited for _, line in wiring[net]["wires"] for point in line]
    boxes = [footprint(layout["components"][name], macros, dbu) for name in touched]
    x0 = min([x / dbu for x, _ in points] + [box[0] for box in boxes]) - args.margin_um
    y0 = min([y / dbu for _, y in points] + [box[1] for box in boxes]) - args.margin_um
    x1 = max([x / dbu for x, _ in points] + [box[2] for box in boxes]) + args.margin_um
    y1 = max([y / dbu for _, y in points] + [box[3] for box in boxes]) + args.margin_um
    die = tuple(value / dbu for value in layout["die"])
    region = (max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]))

    def inside(box):
        return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]

    # Boxes are cut at the region's edge, in um from its lower-left corner
    def relative(box):
        return (max(box[0], region[0]) - region[0], max(box[1], region[1]) - region[1],
                min(box[2], region[2]) - region[0], min(box[3], region[3]) - region[1])

    # Page, legend below the map
    left = MARGIN + AXIS_WIDTH
    size = (region[2] - region[0], region[3] - region[1])
    map_width = round(min(args.width - left - MARGIN, args.max_map_height * size[0] / size[1]))
    geometry = Geometry(size, map_width, left, MARGIN + 7 * TEXT_SCALE + 16)
    used_groups = sorted({number for number, members in groups.items()
                          for name, _, _ in members if name in touched})
    items = [(f"wire {layer}", f"{layer.upper()} WIRE") for layer in LAYER_COLOURS]
    items += [("via", "VIA"), ("used", "USED SPARE CELL"), ("free", "FREE SPARE CELL"),
              ("touched", "OTHER CELL ON AN EDITED NET"), ("cell", "CELL")]
    if any((macros[component[0]]["class"] or "").startswith("BLOCK") and inside(footprint(component, macros, dbu))
           for component in layout["components"].values()):
        items.append(("macro", "SRAM MACRO"))
    items.append(("group", "SPARE GROUP NN"))
    notes = [f"{len(edited)} EDITED NETS, OF WHICH ONLY THE WIRES ARE DRAWN.",
             "SPARE GROUPS USED: " + ", ".join(f"{number:02d}" for number in used_groups) + ".",
             "FILL AND DECAP CELLS ARE NOT DRAWN.", "X AND Y IN um."]
    legend = legend_lines(items, notes, map_width)
    legend_top = geometry.top + geometry.height + AXIS_HEIGHT + 10
    width = left + map_width + MARGIN
    height = legend_top + 26 * len(legend) + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, args.title or f"{layout['design'].upper()} ECO", BLACK)

    # Cells and macros, fill and decap cells left out
    blocks = []
    for name, component in layout["components"].items():
        box = footprint(component, macros, dbu)
        if not inside(box):
            continue
        kind = macros[component[0]]["class"] or ""
        frame = pixel_box(geometry, relative(box))
        if kind.startswith("BLOCK"):
            blocks.append(frame)
            draw_block(canvas, *frame, plain(name), MACRO_FILL)
        elif kind == "CORE SPACER" or name in spare_names:
            continue
        elif name in touched:
            canvas.fill(*frame, TOUCHED)
        else:
            canvas.fill(*frame, CELL_FILL)
            canvas.frame(*frame, CELL_EDGE)

    # Spare groups, used cells filled and free ones outlined
    frames = {}
    for number, members in sorted(groups.items()):
        pixels = []
        for name, _, component in members:
            box = footprint(component, macros, dbu)
            if not inside(box):
                continue
            frame = pixel_box(geometry, relative(box))
            pixels.append(frame)
            if name in touched:
                canvas.fill(*frame, SPARE)
            else:
                canvas.fill(*frame, WHITE)
                canvas.frame(*frame, SPARE)
        if pixels:
            frames[number] = (min(box[0] for box in pixels) - GROUP_PAD, min(box[1] for box in pixels) - GROUP_PAD,
                              max(box[2] for box in pixels) + GROUP_PAD, max(box[3] for box in pixels) + GROUP_PAD)
    for frame in frames.values():
        canvas.frame(*frame, SPARE, 2)

    # Wires from the lowest layer up, then vias on top
    def spot(point):
        return geometry.column(point[0] / dbu - region[0]), geometry.row(point[1] / dbu - region[1])

    order = list(LAYER_COLOURS)
    shapes = [(layer, line) for net in edited for layer, line in wiring[net]["wires"]]
    patches = [patch for net in edited for patch in wiring[net]["patches"]]
    for layer, line in sorted(shapes, key=lambda shape: order.index(shape[0]) if shape[0] in order else -1):
        colour = LAYER_COLOURS.get(layer, OTHER_LAYER)
        for start, end in zip(line, line[1:]):
            (column0, row0), (column1, row1) = spot(start), spot(end)
            canvas.fill(min(column0, column1) - 1, min(row0, row1) - 1,
                        max(column0, column1) - 1 + WIRE, max(row0, row1) - 1 + WIRE, colour)
    for layer, (px0, py0, px1, py1) in patches:
        (column0, row0), (column1, row1) = spot((px0, py1)), spot((px1, py0))
        canvas.fill(column0, row0, max(column1, column0 + 2), max(row1, row0 + 2),
                    LAYER_COLOURS.get(layer, OTHER_LAYER))
    for _, point in (via for net in edited for via in wiring[net]["vias"]):
        column, row = spot(point)
        canvas.fill(column - VIA_SIZE // 2, row - VIA_SIZE // 2, column + VIA_SIZE // 2 + 1,
                    row + VIA_SIZE // 2 + 1, VIA)

    # Group labels clear of the frames and macros, and the cells that the
    # spares feed named beside them
    canvas.frame(geometry.left - 2, geometry.top - 2, geometry.left + geometry.width + 2,
                 geometry.top + geometry.height + 2, BLACK, 2)
    draw_axes(canvas, geometry, region)
    taken = list(frames.values()) + blocks
    limits = (geometry.left, geometry.top, geometry.left + geometry.width, geometry.top + geometry.height)
    for number, frame in sorted(frames.items()):
        place_label(canvas, frame, f"{number:02d}", taken, limits)
    for name in sorted(fed):
        frame = pixel_box(geometry, relative(footprint(layout["components"][name], macros, dbu)))
        label = plain(name).split("$")[0].upper()
        x, y = frame[2] + 6, (frame[1] + frame[3]) // 2 - 7
        canvas.fill(x - 3, y - 3, x + text_width(label) + 3, y + 7 * TEXT_SCALE + 3, WHITE)
        canvas.frame(x - 3, y - 3, x + text_width(label) + 3, y + 7 * TEXT_SCALE + 3, BLACK)
        canvas.text(x, y, label, BLACK)

    # Legend
    y = legend_top
    for line in legend:
        x = geometry.left
        for kind, label in line:
            if kind is None:
                x = canvas.text(x, y, label, BLACK) + 30
                continue
            if kind.startswith("wire"):
                canvas.fill(x, y + 5, x + 24, y + 5 + WIRE, LAYER_COLOURS[kind.split()[1]])
            elif kind == "via":
                canvas.fill(x + 10, y + 5, x + 10 + VIA_SIZE, y + 5 + VIA_SIZE, VIA)
            elif kind in ("used", "touched"):
                canvas.fill(x + 6, y + 2, x + 18, y + 12, SPARE if kind == "used" else TOUCHED)
            elif kind in ("free", "cell"):
                canvas.fill(x + 6, y + 2, x + 18, y + 12, WHITE if kind == "free" else CELL_FILL)
                canvas.frame(x + 6, y + 2, x + 18, y + 12, SPARE if kind == "free" else CELL_EDGE)
            elif kind == "macro":
                canvas.fill(x, y, x + 24, y + 14, MACRO_FILL)
                canvas.frame(x, y, x + 24, y + 14, OUTLINE, 2)
            else:
                canvas.frame(x, y, x + 24, y + 14, SPARE, 2)
            x = canvas.text(x + 34, y, label, BLACK) + 30
        y += 26

    canvas.save(args.out)
    print(f"{layout['design']}: {len(edited)} edited nets, {len(touched)} cells on them, spare groups "
          + " ".join(f"{number:02d}" for number in used_groups)
          + f", region {region[0]:.1f} {region[1]:.1f} to {region[2]:.1f} {region[3]:.1f} um")
    print(f"wrote {args.out} ({width} x {height} px, {geometry.per_um:.3f} px a um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
