#!/usr/bin/env python3
# ==========================================================================
# check_final_floorplan.py
# Partition utilization, channels and spare groups of both levels
# ==========================================================================

import argparse
import math
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from check_floorplan import (SPARE_CLOCK_PIN, add_pin, check_spares, core_box, first_faults, footprint,  # noqa: E402
                             read_def, read_lef_pins, read_lef_sizes, read_settings, remove_pin, spare_faults,
                             spare_flop, unchain)

PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

def check_utilization(design, settings, sizes):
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
    limit = float(settings["CHANNEL_UTILIZATION_TARGET"])
    print(f"  eq_channel: {used:,.0f} um2 of cells, spares and SRAMs in a core of {core_area:,.0f} um2, "
          f"{percent:.2f}% (limit {limit:.2f}%)")
    if percent > limit:
        return [f"partition utilization {percent:.2f}% exceeds {limit:.2f}%"]
    return []


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

def partitions(design, sizes):
    dbu = design["dbu"]
    return sorted((footprint(component, sizes, dbu), name)
                  for name, component in design["components"].items() if component[0] == "eq_channel")


def check_channels(design, settings, sizes):
    dbu = design["dbu"]
    limit = float(settings["URIAL_CHANNEL_GAP"])
    placed = partitions(design, sizes)
    names = [name for _, name in placed]
    if len(placed) != 4:
        return [f"{len(placed)} partitions placed ({names}), expected 4"]
    faults = []
    for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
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


def top_core_box(design, settings):
    # The floorplan snaps the die margin up to the placement grid
    dbu = design["dbu"]
    margin = float(settings["URIAL_DIE_MARGIN"])
    x = round(math.ceil(margin / float(settings["URIAL_GRID_X"]) - 1e-9) * float(settings["URIAL_GRID_X"]) * dbu)
    y = round(math.ceil(margin / float(settings["URIAL_GRID_Y"]) - 1e-9) * float(settings["URIAL_GRID_Y"]) * dbu)
    llx, lly, urx, ury = design["die"]
    return llx + x, lly + y, urx - x, ury - y


def check_top_spares(design, settings, sizes, pins, used=frozenset()):
    placed = partitions(design, sizes)
    if not placed:
        return ["no partition placed, so the band has no floor"]
    llx, _, urx, ury = top_core_box(design, settings)
    area = (llx, max(box[3] for box, _ in placed), urx, ury)
    wanted = sum(int(entry.split(":")[1]) for entry in settings["URIAL_SPARE_UNITS"].split())
    wanted += int(settings["URIAL_SPARE_EVEN"])
    clock_pins = {SPARE_CLOCK_PIN, *settings["URIAL_SRAM_CLOCK_PINS"].split()}
    count, faults = spare_faults(design, settings, sizes, pins, area, wanted, wanted, clock_pins, used)
    dbu = design["dbu"]
    print(f"  urial_eq: {count} spare groups ({wanted} wanted) above y {area[1] / dbu:.2f} um")
    return first_faults(faults)


# --------------------------------------------------------------------------
# Both levels
# --------------------------------------------------------------------------

def level_checks(level, path, settings, sizes, pins, used=frozenset()):
    design = read_def(path)
    if level == "eq_channel":
        return [
            ("utilization", lambda: check_utilization(design, settings, sizes)),
            ("partition spares", lambda: check_spares(design, settings, sizes, pins, False, used)),
        ]
    return [
        ("channels", lambda: check_channels(design, settings, sizes)),
        ("top spares", lambda: check_top_spares(design, settings, sizes, pins, used)),
    ]


def run_level(level, path, settings, sizes, pins, used=frozenset()):
    failed = {}
    for name, check in level_checks(level, path, settings, sizes, pins, used):
        faults = check()
        print(f"{'FAIL' if faults else 'PASS'} {name}")
        for fault in faults:
            print(f"  {fault}")
        if faults:
            failed[name] = faults
    return failed


# --------------------------------------------------------------------------
# Self-test on damaged copies
# --------------------------------------------------------------------------

def shift_instance(text, name, dx, dy):
    return re.sub(rf"(- {re.escape(name)} \S+ \+ \w+ \( )(-?\d+) (-?\d+)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}",
                  text, count=1)


def delete_group(text, number):
    text = re.sub(rf"^[ \t]*- spare_g{number}_\S+ [^;]*;\n", "", text, flags=re.M)
    return re.sub(rf" \( spare_g{number}_\S+ \S+ \)", "", text)


def damaged_copies(level, text, settings):
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = sorted(set(re.findall(r"- spare_g(\d\d)_tie_0 ", text)))
    if level == "eq_channel":
        west = settings["CHANNEL_MACRO_WEST"]
        copy = re.search(rf"^[ \t]*- \S+ ({west} [^;]*;)$", text, flags=re.M)
        doubled = text.replace(copy.group(0), f"{copy.group(0)}\n    - extra_sram {copy.group(1)}", 1)
        yield "utilization", "second west SRAM added", doubled

        spare = f"spare_g{numbers[0]}_tie_0" if numbers else "spare_g00_tie_0"
        yield "partition spares", f"{spare} moved 400 um west", shift_instance(text, spare, -400 * dbu, 0)

        keep = int(settings["CHANNEL_SPARE_GROUPS_MIN"]) - 1
        thinned = text
        for number in numbers[keep:]:
            thinned = delete_group(thinned, number)
        yield "partition spares", f"groups cut to {min(keep, len(numbers))}", thinned
        yield from spare_flop_damage("partition spares", text, numbers)
    else:
        yield "channels", "u_chan3 moved 20 um east", shift_instance(text, "u_chan3", 20 * dbu, 0)

        spare = f"spare_g{numbers[-1]}_tie_0" if numbers else "spare_g15_tie_0"
        yield "top spares", f"{spare} moved 300 um south", shift_instance(text, spare, 0, -300 * dbu)

        number = numbers[0] if numbers else "00"
        yield "top spares", f"group spare_g{number} deleted", delete_group(text, number)
        yield from spare_flop_damage("top spares", text, numbers)


def spare_flop_damage(check, text, numbers):
    # A spare flop's reset on its group's last tie, and another flop taken
    # out of its chain
    first, second = (numbers + ["00", "01"])[:2]
    flop = spare_flop(text, first)
    tie = sorted(re.findall(rf"- (spare_g{first}_lo_\d+) ", text))[-1]
    yield check, f"spare_g{first} flop RESET_B tied low", add_pin(remove_pin(text, flop, "RESET_B"), tie, flop,
                                                                   "RESET_B")
    flop = spare_flop(text, second)
    yield check, f"spare_g{second} flop left out of its chain", unchain(text, flop)


def self_test(levels, sizes, pins):
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for level, (path, settings) in levels.items():
            print(f"-- undamaged {level}")
            known = run_level(level, path, settings, sizes, pins)
            print(f"{'FAIL' if known else 'PASS'} self-test: undamaged {level} {'fails' if known else 'passes'}")
            passed += not known
            failed += bool(known)
            for expected, description, text in damaged_copies(level, open(path).read(), settings):
                damaged = os.path.join(folder, f"{level}.def")
                open(damaged, "w").write(text)
                print(f"-- {level}: {description}")
                # Where the undamaged layout fails the same check, only a new
                # fault counts as caught.
                faults = run_level(level, damaged, settings, sizes, pins).get(expected, [])
                caught = bool(set(faults) - set(known.get(expected, [])))
                print(f"{'PASS' if caught else 'FAIL'} self-test: {level}: {description} "
                      f"{'caught' if caught else 'missed'}")
                passed += caught
                failed += not caught
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# Spares named in the first column of an ECO patch report
def used_spares(report):
    if not report:
        return frozenset()
    names = set()
    for line in open(report):
        words = line.split()
        if words and re.fullmatch(r"spare_g\d+_\S+", words[0]):
            names.add(words[0].replace("\\", ""))
    if not names:
        raise SystemExit(f"{report} names no spare cell")
    return frozenset(names)


def main():
    parser = argparse.ArgumentParser(
        description="Utilization and spare groups of the final partition, channels and spare groups of the "
                    "final top.",
        epilog="Seen to fail: make check-floorplan FLOORPLAN_TOP_DEF=build/scripts/bad/urial_eq_wide.def "
               "(u_chan3 moved 20 um east, see the verification datasheet), and --self-test, which damages "
               "copies of both DEFs.")
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--spare-settings", required=True, help="spare groups of both levels")
    parser.add_argument("--channel-lef", required=True, help="abstract LEF of eq_channel")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    parser.add_argument("--channel-used", help="ECO patch report of the partition, naming the spares it uses")
    parser.add_argument("--top-used", help="ECO patch report of the top, naming the spares it uses")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    reports = [path for path in (args.channel_used, args.top_used) if path]
    missing = [path for path in [args.channel_def, args.top_def, args.channel_lef, args.spare_settings] + args.lef
               + reports if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"  {path} is missing")
        print("FAIL floorplan")
        return 1

    sizes = read_lef_sizes(args.lef + [args.channel_lef])
    pins = read_lef_pins(args.lef)
    levels = {
        "eq_channel": (args.channel_def, read_settings([args.channel_settings, args.spare_settings])),
        "urial_eq": (args.top_def, read_settings([args.top_settings, args.spare_settings])),
    }
    if args.self_test:
        return 0 if self_test(levels, sizes, pins) else 1
    used = {"eq_channel": used_spares(args.channel_used), "urial_eq": used_spares(args.top_used)}
    failed = []
    for level, (path, settings) in levels.items():
        if used[level]:
            print(f"  {level}: {len(used[level])} spares listed as used by the ECO")
        failed += run_level(level, path, settings, sizes, pins, used[level])
    print(f"{'FAIL' if failed else 'PASS'} floorplan")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
