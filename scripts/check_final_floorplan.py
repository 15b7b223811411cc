#!/usr/bin/env python3
# ==========================================================================
# check_final_floorplan.py
# Partition utilization and channels between partitions
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from check_floorplan import core_box, footprint, read_def, read_lef_sizes, read_settings  # noqa: E402

PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def check_utilization(path, settings, sizes):
    design = read_def(path)
    dbu = design["dbu"]
    llx, lly, urx, ury = core_box(settings, dbu)
    core_area = (urx - llx) * (ury - lly) / dbu ** 2
    used = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            return [f"no LEF size for {master}"]
        width, height = sizes[master]
        used += width * height
    percent = 100.0 * used / core_area
    limit = float(settings["CHANNEL_CORE_UTILIZATION"])
    print(f"  eq_channel: {used:,.0f} um2 of cells and SRAMs in a core of {core_area:,.0f} um2, "
          f"{percent:.2f}% (limit {limit:.0f}%)")
    if percent > limit:
        return [f"partition utilization {percent:.2f}% exceeds {limit:.0f}%"]
    return []


def check_channels(path, settings, sizes):
    design = read_def(path)
    dbu = design["dbu"]
    limit = float(settings["URIAL_CHANNEL_GAP"])
    partitions = sorted((footprint(component, sizes, dbu), name)
                        for name, component in design["components"].items() if component[0] == "eq_channel")
    names = [name for _, name in partitions]
    if len(partitions) != 4:
        return [f"{len(partitions)} partitions placed ({names}), expected 4"]
    faults = []
    for (left, left_name), (right, right_name) in zip(partitions, partitions[1:]):
        gap = (right[0] - left[2]) / dbu
        overlap = min(left[3], right[3]) - max(left[1], right[1])
        print(f"  channel {left_name} to {right_name}: {gap:.2f} um")
        if overlap <= 0:
            faults.append(f"{left_name} and {right_name} do not stand in one row")
        elif gap < 0:
            faults.append(f"{left_name} and {right_name} overlap by {-gap:.2f} um")
        elif gap > limit:
            faults.append(f"channel between {left_name} and {right_name} is {gap:.2f} um, over {limit:.0f} um")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Utilization of the final partition and channels of the final top.",
        epilog="Seen to fail: make check-floorplan FLOORPLAN_TOP_DEF=build/scripts/bad/urial_eq_wide.def "
               "(u_chan3 moved 20 um east, see the verification datasheet).")
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--channel-lef", required=True, help="abstract LEF of eq_channel")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    args = parser.parse_args()

    faults = []
    for path in [args.channel_def, args.top_def, args.channel_lef] + args.lef:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
    if not faults:
        faults += check_utilization(args.channel_def, read_settings(args.channel_settings), read_lef_sizes(args.lef))
        faults += check_channels(args.top_def, read_settings(args.top_settings), read_lef_sizes([args.channel_lef]))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL floorplan")
        return 1
    print("PASS floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
