#!/usr/bin/env python3
# ==========================================================================
# outline_rows.py
# Rows the partition needs at its utilization target
# ==========================================================================

import argparse
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from check_floorplan import read_settings  # noqa: E402


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def numbers(settings, name, count):
    try:
        values = [float(word) for word in settings[name].split()]
    except (KeyError, ValueError):
        fail(f"no numeric {name} in the settings")
    if len(values) != count:
        fail(f"{name} has {len(values)} values, not {count}")
    return values


def die_ceiling(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    ceilings = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(ceilings) != 1:
        fail(f"{path}: expected one die_area_um2 goal, found {len(ceilings)}")
    return float(ceilings[0])


# The flow's corner reports and area reports give the cell area on a line
# such as "cell area        590348 um2".
def report_area(path):
    found = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["cell", "area"] and len(words) >= 3:
            try:
                found.append(float(words[2]))
            except ValueError:
                fail(f"{path}: unreadable cell area line: {line.strip()}")
    if len(found) != 1:
        fail(f"{path}: expected one cell area line, found {len(found)}")
    return found[0]


def rows_needed(area, core_width, core_height, row_height, target):
    excess = area / target - core_width * core_height
    rows = max(0, math.ceil(excess / (core_width * row_height) - 1e-9))
    while area / (core_width * (core_height + rows * row_height)) > target:
        rows += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description="Rows the partition needs at its utilization target")
    parser.add_argument("--settings", required=True, help="partition settings.mk")
    parser.add_argument("--channel-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--top-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--area", type=float, help="cell area with SRAMs and spares, um2")
    source.add_argument("--report", help="flow report holding a cell area line")
    parser.add_argument("--add", type=float, action="append", default=[], help="allowance in um2")
    parser.add_argument("--flops", type=int, nargs="*", default=[], help="flop-count changes")
    parser.add_argument("--flop-area", type=float, default=0.0)
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    settings = read_settings([args.settings])
    core_llx, core_lly, core_urx, core_ury = numbers(settings, "CHANNEL_CORE_AREA", 4)
    die_llx, die_lly, die_urx, die_ury = numbers(settings, "CHANNEL_DIE_AREA", 4)
    (target,) = numbers(settings, "CHANNEL_UTILIZATION_TARGET", 1)
    target /= 100.0
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    die_width = die_urx - die_llx
    die_height = die_ury - die_lly
    top_width, top_height = args.top_die

    area = args.area if args.report is None else report_area(args.report)
    if area <= 0 or args.row_height <= 0 or target <= 0:
        fail("area, row height and target must be positive")
    if args.flops and args.flop_area <= 0:
        fail("--flops needs a positive --flop-area")
    area += sum(args.add)

    channel_ceiling = die_ceiling(args.channel_limits)
    top_ceiling = die_ceiling(args.top_limits)
    row_limit = min(math.floor((channel_ceiling / die_width - die_height) / args.row_height + 1e-9),
                    math.floor((top_ceiling / top_width - top_height) / args.row_height + 1e-9))

    print(f"core {core_width:.2f} x {core_height:.2f} um, row {args.row_height} um, target {100 * target:.2f}%, "
          f"ceiling {row_limit} rows ({row_limit * args.row_height:.2f} um)")
    print(f"{'flops':>6} {'area um2':>10} {'now %':>7} {'rows':>5} {'grown %':>8} "
          f"{'partition die um':>20} {'um2':>10} {'top die um':>20} {'um2':>10}")
    above = False
    for flops in [0] + args.flops:
        case_area = area + flops * args.flop_area
        rows = rows_needed(case_area, core_width, core_height, args.row_height, target)
        grown = rows * args.row_height
        utilization = case_area / (core_width * (core_height + grown))
        channel_die = f"{die_width:.2f} x {die_height + grown:.2f}"
        top_die = f"{top_width:.2f} x {top_height + grown:.2f}"
        print(f"{flops:>+6d} {case_area:>10.1f} {100 * case_area / (core_width * core_height):>7.3f} {rows:>5d} "
              f"{100 * utilization:>8.3f} {channel_die:>20} {die_width * (die_height + grown):>10.0f} "
              f"{top_die:>20} {top_width * (top_height + grown):>10.0f}")
        if rows > row_limit:
            above = True
            print(f"ABOVE THE CEILING: {rows} rows against {row_limit}")
    sys.exit(1 if above else 0)


if __name__ == "__main__":
    main()
