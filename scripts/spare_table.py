#!/usr/bin/env python3
# ==========================================================================
# spare_table.py
# Tables of the spare groups of both levels
# ==========================================================================

import argparse
import os
import sys
import textwrap
from collections import Counter

from spare_map import TIE_NAME, MapError, footprint, plain, read_def, read_lefs, spare_groups

KIT_PREFIX = "sg13g2_"
SUPPLY_USES = ("POWER", "GROUND")
CELLS_WIDTH = 34
NUMBERS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")
PINS_WIDTH = 60

# A spare flop's clock joins its domain's tree when it is placed, so that
# pin does not count towards use.
CLOCK_PINS = ("CLK",)

# Placement of a block as (x, y) of its own mapped to the level's, before
# the shift that brings its lower-left corner to the placed point
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)),
    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0)),
}


# ==========================================================================
# Groups
# ==========================================================================

def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in SUPPLY_USES]


def clock_root(layout, macros, net, pins):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = None
        port = None
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN":
                port = pin
                continue
            macro = macros.get(layout["components"].get(instance, ("",))[0])
            if macro and macro["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (instance, pin)
        if driver is None:
            if port is None:
                raise MapError(f"{layout['path']}: clock net {plain(net)} has no driver")
            return net, "port"
        macro = macros[layout["components"][driver[0]][0]]
        inputs = signal_pins(macro, "INPUT")
        if len(inputs) != 1 or len(signal_pins(macro, "OUTPUT")) != 1:
            return net, driver

        # Buffers and inverters of the tree are passed through
        net = pins.get((driver[0], inputs[0]))
        if net is None:
            raise MapError(f"{layout['path']}: input {inputs[0]} of {plain(driver[0])} is on no net")
    raise MapError(f"{layout['path']}: clock trace loops at {plain(net)}")


# Pins and nets of a spare cell that an ECO has taken, or None while it
# is free: an input other than the clock off the tie nets, or an output on
# a net with other pins
def spare_use(layout, macro, name, pins, tie_nets):
    inputs = sorted(pin for pin in signal_pins(macro, "INPUT") if pin not in CLOCK_PINS)
    outputs = sorted(signal_pins(macro, "OUTPUT"))
    taken = any(pins.get((name, pin)) not in tie_nets for pin in inputs)
    taken = taken or any(len(layout["nets"].get(pins.get((name, pin)), [])) > 1 for pin in outputs)
    if not taken:
        return None
    return [(pin, plain(pins[(name, pin)]) if (name, pin) in pins else "open") for pin in inputs + outputs]


def group_rows(layout, macros):
    groups = spare_groups(layout)
    missing = sorted({component[0] for members in groups.values() for _, _, component in members} - set(macros))
    if missing:
        raise MapError(f"spare masters in none of the LEFs: {', '.join(missing)}")
    pins = {(instance, pin): net for net, connections in layout["nets"].items() for instance, pin in connections}
    ties = {name for members in groups.values() for name, role, _ in members if TIE_NAME.fullmatch(role)}
    tie_nets = {net for net, connections in layout["nets"].items()
                if any(instance in ties for instance, _ in connections)}

    rows = []
    for number, members in sorted(groups.items()):
        counts = Counter()
        tie_count = 0
        boxes = []
        clocks = []
        used = []
        free = Counter()
        for name, role, component in members:
            if TIE_NAME.fullmatch(role):
                tie_count += 1
            else:
                counts[component[0].removeprefix(KIT_PREFIX)] += 1
                usage = spare_use(layout, macros[component[0]], name, pins, tie_nets)
                if usage:
                    used.append((name, component[0].removeprefix(KIT_PREFIX), usage))
                else:
                    free[component[0].removeprefix(KIT_PREFIX)] += 1
            boxes.append(footprint(component, macros, layout["dbu"]))
            if (name, "CLK") in pins:
                clocks.append(pins[(name, "CLK")])
        if not clocks:
            raise MapError(f"{layout['path']}: group {number:02d} has no cell on a clock net")
        tie_master = {component[0] for _, role, component in members if TIE_NAME.fullmatch(role)}
        cells = [f"{count} {master}" for master, count in sorted(counts.items())]
        if tie_count:
            cells.append(f"{tie_count} {'/'.join(sorted(master.removeprefix(KIT_PREFIX) for master in tie_master))}")
        centre = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                  sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        roots = [clock_root(layout, macros, net, pins) for net in clocks]
        rows.append({"number": number, "cells": cells, "count": len(members), "centre": centre,
                     "box": outline, "clocks": clocks, "roots": roots, "gates": sum(counts.values()),
                     "used": sorted(used), "free": free})
    return rows


def partition_offsets(top, channel, macros):
    design = channel["design"]
    dbu = top["dbu"]
    x0, y0, x1, y1 = (value / channel["dbu"] for value in channel["die"])

    # The top places the abstract, whose size must be the partition's die
    if design in macros:
        width, height = macros[design]["size"]
        if abs(width - (x1 - x0)) > 0.001 or abs(height - (y1 - y0)) > 0.001:
            raise MapError(f"the LEF of {design} is {width:g} by {height:g} um, its DEF's die "
                           f"{x1 - x0:g} by {y1 - y0:g} um")
    offsets = []
    for name, (master, x, y, orient) in sorted(top["components"].items()):
        if master != design:
            continue
        if orient not in ORIENTATIONS:
            raise MapError(f"{top['path']}: {plain(name)} has the orientation {orient}")
        matrix = ORIENTATIONS[orient]
        corners = [(cx, cy) for cx in (x0, x1) for cy in (y0, y1)]
        turned = [tuple(row[0] * cx + row[1] * cy for row in matrix) for cx, cy in corners]
        shift = (x / dbu - min(point[0] for point in turned), y / dbu - min(point[1] for point in turned))
        offsets.append((plain(name), orient, (x / dbu, y / dbu), matrix, shift))
    if not offsets:
        raise MapError(f"{top['path']} places no component of {design}")
    return offsets


# ==========================================================================
# Document
# ==========================================================================

def count_word(count):
    return NUMBERS[count] if count < len(NUMBERS) else str(count)


def literal(text):
    return f"``{text}``"


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False, break_long_words=False) + [""]


# Lines of at most width characters, broken between items only
def item_lines(items, width):
    lines = [""]
    for item in items:
        if lines[-1] and len(lines[-1]) + 2 + len(item) > width:
            lines[-1] += ","
            lines.append("")
        lines[-1] += f", {item}" if lines[-1] else item
    return lines


def axis(row, shift):
    terms = [("x", row[0]), ("y", row[1])]
    variable, sign = next((name, value) for name, value in terms if value)
    if sign > 0:
        return f"{variable} + {shift:.2f}" if shift >= 0 else f"{variable} - {-shift:.2f}"
    return f"{shift:.2f} - {variable}"


# A row is a list of cells, each a list of lines. The first column is
# blank on the lines after the first, which makes them continuation lines.
def simple_table(caption, header, rows):
    widths = [max(len(line) for row in [[[title] for title in header]] + rows for line in row[index])
              for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            lines.append(line([cell[index] if index < len(cell) else "" for cell in row]))
    return lines + [rule, ""]


def group_table(caption, rows):
    header = ["Group", "Cells", "Used", "Centre (um)", "Box (um)", "Clock net", "Clock root"]
    body = []
    for row in rows:
        x0, y0, x1, y1 = row["box"]
        roots = []
        for net, driver in row["roots"]:
            if driver == "port":
                roots += [literal(plain(net)), "(port)"]
            else:
                instance, pin = driver
                roots += [literal(plain(net)), f"({literal(plain(instance))} {pin})"]
        body.append([[literal(f"spare_g{row['number']:02d}")], item_lines(row["cells"], CELLS_WIDTH),
                     [f"{len(row['used'])} of {row['gates']}"],
                     [f"{row['centre'][0]:.2f}, {row['centre'][1]:.2f}"],
                     [f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}"],
                     [literal(plain(net)) for net in row["clocks"]], roots])
    return simple_table(caption, header, body)


def used_table(caption, rows):
    body = []
    for row in rows:
        for name, master, usage in row["used"]:
            pins = [f"{pin} {literal(net)}" for pin, net in usage]
            body.append([[literal(plain(name))], [master], item_lines(pins, PINS_WIDTH)])
    return simple_table(caption, ["Cell", "Master", "Pins and nets"], body)


def free_table(caption, levels):
    masters = sorted({master for _, rows in levels for row in rows for master in row["free"]})
    body = [[[master]] + [[str(sum(row["free"][master] for row in rows))] for _, rows in levels]
            for master in masters]
    body.append([["all"]] + [[str(sum(sum(row["free"].values()) for row in rows))] for _, rows in levels])
    return simple_table(caption, ["Master"] + [name for name, _ in levels], body)


def write_document(path, sources, target, channel, top, channel_rows, top_rows, offsets):
    channel_name, top_name = channel["design"], top["design"]
    counts = sorted({row["count"] for row in channel_rows + top_rows})
    each = f"{counts[0]} cells" if len(counts) == 1 else f"between {counts[0]} and {counts[-1]} cells"
    copies = count_word(len(offsets))
    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(path)}",
        ".. Spare cell groups of both levels",
        ".. " + "=" * 76,
        "..",
    ]
    lines += [f".. {line}" for line in paragraph(
        f"Generated by scripts/spare_table.py from {sources[0]} and {sources[1]}. Do not edit this file. "
        f"It is written again by make {target}.")[:-1]]
    lines += [
        "",
        "=" * 24,
        "Urial-EQ spare cells",
        "=" * 24,
        "",
        "1 Design",
        "========",
        "",
    ]
    lines += paragraph(
        f"The partition {literal(channel_name)} holds {len(channel_rows)} groups of spare cells and the top "
        f"{literal(top_name)} holds {len(top_rows)}, for a metal-only ECO. Each group has {each}. Group NN "
        f"contains the instances {literal('spare_gNN_MASTER_K')} and the tie cells "
        f"{literal('spare_gNN_tie_K')}, which drive the tie nets {literal('spare_gNN_lo_K')}. Masters are "
        f"given without the kit's prefix {literal(KIT_PREFIX)}.")
    lines += paragraph(
        "Coordinates are in um. The centre of a group is the mean of its cells' centres, and its box is "
        "the bounding box of its cells, given by the lower-left and upper-right corners. The clock net is "
        "the net at the flop's CLK pin. The clock root is found by tracing that net back through buffers "
        "and inverters, and is given with its driver.")
    lines += paragraph(
        "A spare cell is used when one of its inputs, other than the flop's clock, is on a net that no tie "
        "cell drives, or when its output drives a net. The column Used counts the used cells of a group "
        "against its cells other than the tie cells.")
    lines += paragraph(
        f"The coordinates of {literal(channel_name)} are the partition's own, so they hold for each of its "
        f"{copies} copies. Table 1 lists where each copy is placed in {literal(top_name)}, and the point of "
        "the top at which a point (x, y) of the partition lies.")
    body = []
    for name, orient, placed, matrix, shift in offsets:
        body.append([[literal(name)], [orient], [f"{placed[0]:.2f}, {placed[1]:.2f}"],
                     [f"{axis(matrix[0], shift[0])}, {axis(matrix[1], shift[1])}"]])
    lines += simple_table(f"Copies of {channel_name} in {top_name}",
                          ["Instance", "Orientation", "Placed at (um)", "Point of the top (um)"], body)

    lines += ["2 Partition", "===========", ""]
    lines += paragraph(f"Table 2 lists the {len(channel_rows)} spare groups of {literal(channel_name)}, "
                       "in the partition's coordinates.")
    lines += group_table(f"Spare groups of {channel_name}", channel_rows)
    lines += ["3 Top", "=====", ""]
    lines += paragraph(f"Table 3 lists the {len(top_rows)} spare groups of {literal(top_name)}.")
    lines += group_table(f"Spare groups of {top_name}", top_rows)

    lines += ["4 Used spare cells", "==================", ""]
    levels = ((channel_name, channel_rows), (top_name, top_rows))
    used = {name: sum(len(row["used"]) for row in rows) for name, rows in levels}
    if not any(used.values()):
        lines += paragraph("No spare cell is used in these layouts.")
    else:
        number = 4
        for name, rows in levels:
            if not used[name]:
                lines += paragraph(f"No spare cell of {literal(name)} is used.")
                continue
            groups = [row for row in rows if row["used"]]
            lines += paragraph(
                f"Table {number} lists the {used[name]} used cells of {literal(name)}, in "
                f"{count_word(len(groups))} group{'s' if len(groups) > 1 else ''}, with every signal pin and "
                "its net.")
            lines += used_table(f"Used spare cells of {name}", rows)
            number += 1
    free = {name: sum(sum(row["free"].values()) for row in rows) for name, rows in levels}
    lines += paragraph(
        f"The cells left free for a later ECO are counted by master below, {free[channel_name]} in the "
        f"partition and {free[top_name]} in the top.")
    lines += free_table("Free spare cells", levels)

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Writes the spare groups of the partition and the top as reStructuredText tables.",
        epilog="Seen to fail: make spare-table SPARE_TOP_DEF=FILE, with FILE a copy of the top's DEF "
               "without its spare_g lines (no spare group, exit 1).")
    parser.add_argument("--channel-def", required=True, help="DEF of the partition")
    parser.add_argument("--top-def", required=True, help="DEF of the top, which also gives the offsets")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF of the cells, macros and partitions, repeatable")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--target", default="spare-table", help="make target named as the file's writer")
    args = parser.parse_args()

    try:
        macros, _ = read_lefs(args.lef)
        channel = read_def(args.channel_def, nets=True)
        top = read_def(args.top_def, nets=True)
        channel_rows = group_rows(channel, macros)
        top_rows = group_rows(top, macros)
        offsets = partition_offsets(top, channel, macros)
    except MapError as error:
        print(f"FAIL spare-table: {error}")
        return 1

    write_document(args.out, (args.channel_def, args.top_def), args.target, channel, top, channel_rows, top_rows,
                   offsets)
    for design, rows in ((channel["design"], channel_rows), (top["design"], top_rows)):
        roots = Counter(plain(net) for row in rows for net, _ in row["roots"])
        print(f"{design}: {len(rows)} spare groups, {sum(row['count'] for row in rows)} cells, clock roots "
              + ", ".join(f"{net} ({count})" for net, count in sorted(roots.items())))
        used = [name for row in rows for name, _, _ in row["used"]]
        groups = [f"{row['number']:02d}" for row in rows if row["used"]]
        print(f"  {len(used)} used, {sum(sum(row['free'].values()) for row in rows)} free"
              + (f", used in groups {' '.join(groups)}" if groups else ""))
    for name, orient, placed, _, _ in offsets:
        print(f"  {name} {orient} at {placed[0]:.2f} {placed[1]:.2f}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
