#!/usr/bin/env python3
# ==========================================================================
# drop_map.py
# Picture of the static drop at the supply pins
# ==========================================================================

import argparse
import math
import os
import re
import sys

from png_draw import BLACK, TEXT_SCALE, WHITE, Canvas, Geometry, text_width

NOMINAL_V = 1.2
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Viridis at tenths of the scale
RAMP = ((68, 1, 84), (72, 36, 117), (65, 68, 135), (53, 95, 141), (42, 120, 142), (33, 145, 140),
        (34, 168, 132), (68, 191, 112), (122, 209, 81), (189, 223, 38), (253, 231, 37))

EMPTY = (214, 214, 214)
OUTLINE = (60, 60, 60)
OVER = (230, 0, 160)
WORST = (228, 26, 28)

# Layout in pixels
MARGIN = 14
AXIS_WIDTH = 62
BAR_GAP = 22
BAR_WIDTH = 22
BAR_LABELS = 60


class MapError(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_voltages(path, net):
    if not os.path.isfile(path):
        raise MapError(f"{net}: no voltage file at {path}")
    pins = []
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if not header:
            raise MapError(f"{net}: {path} is empty")
        if [field.strip() for field in header.split(",")] != HEADER:
            raise MapError(f"{net}: {path}:1: header is not {','.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\r\n")
            fields = line.split(",")
            if len(fields) != len(HEADER):
                raise MapError(f"{net}: {path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]!r}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise MapError(f"{net}: {path}:{number}: unparsed number in {line[:80]!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{net}: {path}:{number}: value is not finite in {line[:80]!r}")
            drop = NOMINAL_V - volts if net == "VDD" else volts
            pins.append((x, y, drop * 1000.0, fields[0]))
    if not pins:
        raise MapError(f"{net}: {path} holds a header but no pins")
    return pins


def read_partitions(def_path, master, lef_path):
    if not os.path.isfile(def_path):
        raise MapError(f"no DEF at {def_path}")
    if not os.path.isfile(lef_path):
        raise MapError(f"no LEF at {lef_path}")

    size = None
    macro = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro == master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
            break
    if size is None:
        raise MapError(f"{lef_path} gives no SIZE for {master}")

    units = None
    die = None
    blocks = []
    in_components = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_components:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                if stripped.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (max(points[0::2]), max(points[1::2]))
                if stripped.startswith("COMPONENTS "):
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match and match.group(2) == master:
                blocks.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))

    if units is None or die is None:
        raise MapError(f"{def_path} has no UNITS or DIEAREA line")
    if not blocks:
        raise MapError(f"{def_path} places no component of {master}")

    outlines = []
    for name, x, y, orient in blocks:
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        x0, y0 = x / units, y / units
        outlines.append((x0, y0, x0 + width, y0 + height, name))
    return (die[0] / units, die[1] / units), outlines


def read_blocks_file(path):
    if not os.path.isfile(path):
        raise MapError(f"no block file at {path}")
    outlines = []
    for number, line in enumerate(open(path), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in words[:4])
        except ValueError:
            raise MapError(f"{path}:{number}: expected X0 Y0 X1 Y1 [name]: {line.strip()!r}") from None
        outlines.append((x0, y0, x1, y1, words[4] if len(words) > 4 else ""))
    return outlines


def read_sources(path, nets):
    import tomllib

    if not os.path.isfile(path):
        raise MapError(f"no sign-off configuration at {path}")
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}") from None
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            raise MapError(f"{path} gives no [power] sources.{net}")
        try:
            points[net] = [(float(x), float(y)) for _, x, y in entries]
        except (TypeError, ValueError):
            raise MapError(f"{path}: sources.{net} is not a list of [layer, x, y]") from None
    return points


# ==========================================================================
# Colour bar
# ==========================================================================

def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def tick_step(scale_mv):
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50, 100):
        if scale_mv / step <= 6:
            return step
    return scale_mv


def tick_label(value):
    return f"{value:g}"


# ==========================================================================
# Panels
# ==========================================================================

def bin_pins(pins, die, bin_um, net):
    columns = math.ceil(die[0] / bin_um)
    rows = math.ceil(die[1] / bin_um)
    bins = {}
    for x, y, drop, instance in pins:
        if not (-0.01 <= x <= die[0] + 0.01 and -0.01 <= y <= die[1] + 0.01):
            raise MapError(f"{net}: pin of {instance} at ({x}, {y}) lies outside the die")
        key = (min(int(x // bin_um), columns - 1), min(int(y // bin_um), rows - 1))
        if drop > bins.get(key, -math.inf):
            bins[key] = drop
    return bins


def draw_panel(canvas, geometry, net, pins, bins, args, outlines, sources):
    die = geometry.die
    worst = max(pins, key=lambda pin: pin[2])
    header = (f"{net}  WORST {worst[2]:.2f} mV ({worst[2] / NOMINAL_V / 10:.2f}% OF 1.2 V)"
              f"  AT X {worst[0]:.1f} Y {worst[1]:.1f} um")
    canvas.text(geometry.left, geometry.top - 7 * TEXT_SCALE - 10, header, BLACK)

    canvas.fill(geometry.left, geometry.top, geometry.left + geometry.width, geometry.top + geometry.height, EMPTY)
    for (column, row), drop in bins.items():
        colour = OVER if drop > args.scale_mv else ramp(drop / args.scale_mv)
        x0 = geometry.column(column * args.bin_um)
        x1 = geometry.column(min((column + 1) * args.bin_um, die[0]))
        y0 = geometry.row(min((row + 1) * args.bin_um, die[1]))
        y1 = geometry.row(row * args.bin_um)
        canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), colour)

    for x0, y0, x1, y1, name in outlines:
        left, right = geometry.column(x0), geometry.column(x1)
        upper, lower = geometry.row(y1), geometry.row(y0)
        canvas.frame(left, upper, right, lower, OUTLINE, 2)
        if name:
            canvas.text(left + 8, upper + 8, name.upper(), OUTLINE)
    canvas.frame(geometry.left - 1, geometry.top - 1, geometry.left + geometry.width + 1,
                 geometry.top + geometry.height + 1, BLACK)

    for x, y in sources.get(net, []):
        canvas.diamond(geometry.column(x), geometry.row(y), 8, WHITE, BLACK)
    cx, cy = geometry.column(worst[0]), geometry.row(worst[1])
    canvas.ring(cx, cy, 6, 12, WHITE)
    canvas.ring(cx, cy, 7.5, 10.5, WORST)

    # Axes in um
    bottom = geometry.top + geometry.height
    for x in range(0, int(die[0]) + 1, 500):
        column = geometry.column(x)
        canvas.fill(column, bottom + 1, column + 1, bottom + 6, BLACK)
        label = str(x)
        canvas.text(column - text_width(label) // 2, bottom + 9, label, BLACK)
    for y in range(0, int(die[1]) + 1, 500):
        row = geometry.row(y)
        canvas.fill(geometry.left - 6, row, geometry.left - 1, row + 1, BLACK)
        label = str(y)
        canvas.text(geometry.left - 10 - text_width(label), row - 7, label, BLACK)

    # Colour bar
    bar_left = geometry.left + geometry.width + BAR_GAP
    bar_top = geometry.top + 44
    bar_bottom = bottom
    span = bar_bottom - bar_top
    for offset in range(span):
        canvas.fill(bar_left, bar_bottom - offset - 1, bar_left + BAR_WIDTH, bar_bottom - offset,
                    ramp((offset + 0.5) / span))
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + BAR_WIDTH + 1, bar_bottom + 1, BLACK)
    canvas.fill(bar_left, geometry.top, bar_left + BAR_WIDTH, geometry.top + 20, OVER)
    canvas.frame(bar_left - 1, geometry.top - 1, bar_left + BAR_WIDTH + 1, geometry.top + 21, BLACK)
    canvas.text(bar_left + BAR_WIDTH + 6, geometry.top + 3, ">" + tick_label(args.scale_mv), BLACK)
    canvas.text(bar_left - 2, geometry.top - 7 * TEXT_SCALE - 10, "mV", BLACK)
    step = tick_step(args.scale_mv)
    count = int(round(args.scale_mv / step, 6))
    for index in range(count + 1):
        value = index * step
        row = bar_bottom - round(value / args.scale_mv * span)
        row = min(row, bar_bottom - 1)
        canvas.fill(bar_left + BAR_WIDTH, row, bar_left + BAR_WIDTH + 5, row + 1, BLACK)
        canvas.text(bar_left + BAR_WIDTH + 8, row - 7, tick_label(value), BLACK)
    return worst


def draw_legend(canvas, x, y, args):
    canvas.diamond(x + 8, y + 7, 8, WHITE, BLACK)
    x = canvas.text(x + 24, y, "FEED POINT", BLACK) + 30
    canvas.ring(x + 8, y + 7, 6, 12, WHITE)
    canvas.ring(x + 8, y + 7, 7.5, 10.5, WORST)
    x = canvas.text(x + 26, y, "WORST PIN", BLACK) + 30
    canvas.fill(x, y, x + 16, y + 14, EMPTY)
    canvas.frame(x, y, x + 16, y + 14, BLACK)
    x = canvas.text(x + 24, y, "NO PIN", BLACK) + 30
    canvas.fill(x, y, x + 16, y + 14, OVER)
    canvas.frame(x, y, x + 16, y + 14, BLACK)
    x = canvas.text(x + 24, y, "OVER SCALE", BLACK) + 30
    canvas.text(x, y, f"BIN {args.bin_um:g} um, MAX OVER PINS, X AND Y IN um", BLACK)


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Draws the static drop at the standard-cell supply pins, one panel a net.",
        epilog="Seen to fail: a copy of VDD.voltage.csv with its last line cut after the Y column "
               "(unparsed line, exit 1).")
    parser.add_argument("--vdd", help="VDD.voltage.csv of the sign-off run")
    parser.add_argument("--vss", help="VSS.voltage.csv of the sign-off run")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the die and the partition outlines")
    parser.add_argument("--master", default="eq_channel", help="master of the partitions in the DEF")
    parser.add_argument("--lef", help="abstract LEF that gives the size of the master")
    parser.add_argument("--blocks", help="file of outlines, X0 Y0 X1 Y1 [name] a line, in um")
    parser.add_argument("--block", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="one outline in um")
    parser.add_argument("--sources", help="sign-off TOML holding [power] sources.VDD and sources.VSS")
    parser.add_argument("--title", default="STATIC DROP")
    parser.add_argument("--scale-mv", type=float, default=10.0, help="drop at the top of the colour bar")
    parser.add_argument("--bin-um", type=float, default=10.0)
    parser.add_argument("--map-width", type=int, default=1160, help="width of a panel's map in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        if not (args.vdd or args.vss):
            raise MapError("give --vdd, --vss or both")
        if args.scale_mv <= 0 or args.bin_um <= 0:
            raise MapError("--scale-mv and --bin-um must be positive")
        if args.def_path and not args.lef:
            raise MapError("--def needs --lef for the size of the partitions")

        nets = [net for net, path in (("VDD", args.vdd), ("VSS", args.vss)) if path]
        pins = {"VDD": read_voltages(args.vdd, "VDD")} if args.vdd else {}
        if args.vss:
            pins["VSS"] = read_voltages(args.vss, "VSS")

        die = tuple(args.die) if args.die else None
        outlines = []
        if args.def_path:
            def_die, outlines = read_partitions(args.def_path, args.master, args.lef)
            die = die or def_die
        if die is None:
            raise MapError("give --die or --def for the die size")
        if args.blocks:
            outlines += read_blocks_file(args.blocks)
        outlines += [(*block, "") for block in args.block]
        sources = read_sources(args.sources, nets) if args.sources else {}
        bins = {net: bin_pins(pins[net], die, args.bin_um, net) for net in nets}
    except MapError as error:
        print(f"FAIL drop-map: {error}")
        return 1

    # Page
    heading = 7 * TEXT_SCALE + 10
    left = MARGIN + AXIS_WIDTH
    panel = Geometry(die, args.map_width, left, 0)
    panel_height = heading + panel.height + 30 + 24
    width = left + panel.width + BAR_GAP + BAR_WIDTH + BAR_LABELS + MARGIN
    height = MARGIN + heading + 10 + panel_height * len(nets) + 7 * TEXT_SCALE + MARGIN
    canvas = Canvas(width, height)
    canvas.text(MARGIN, MARGIN, args.title, BLACK)

    top = MARGIN + heading + 10
    for net in nets:
        geometry = Geometry(die, args.map_width, left, top + heading)
        worst = draw_panel(canvas, geometry, net, pins[net], bins[net], args, outlines, sources)
        over = sum(1 for drop in bins[net].values() if drop > args.scale_mv)
        print(f"{net}: worst drop {worst[2]:.3f} mV ({worst[2] / NOMINAL_V / 10:.3f}% of {NOMINAL_V} V) "
              f"at x {worst[0]:.2f} y {worst[1]:.2f} um ({worst[3]}), {len(pins[net])} pins"
              + (f", {over} bins over {args.scale_mv:g} mV" if over else ""))
        top += panel_height
    draw_legend(canvas, left, top, args)

    canvas.save(args.out)
    print(f"wrote {args.out} ({width} x {height} px, colour scale 0 to {args.scale_mv:g} mV, "
          f"{len(outlines)} outlines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
