#!/usr/bin/env python3
# ==========================================================================
# check_flat_timing.py
# Setup and hold of urial_eq across the hierarchy
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = [f"RM_IHPSG13_1P_256x{width}_c2_bm_bist" for width in (32, 48, 64)]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
MODES = ("func", "shift", "capture", "mbist")


def libraries(corner):
    files = [os.path.join(KIT_REF, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")]
    files += [os.path.join(KIT_REF, "sg13g2_sram", "lib", f"{master}_{SRAM_CORNERS[corner]}.lib")
              for master in SRAM_MASTERS]
    return files


def corner_files(pairs, level, faults):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CELL_CORNERS or not path:
            faults.append(f"{level} parasitics {pair}: not CORNER=FILE with a corner of {', '.join(CELL_CORNERS)}")
            continue
        files[corner] = path
    for corner in CELL_CORNERS:
        if corner not in files:
            faults.append(f"no {corner} parasitics of the {level}")
        elif not os.path.isfile(files[corner]):
            faults.append(f"{files[corner]} is missing")
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of both levels' netlists and parasitics in every mode at both corners.",
        epilog="Seen to fail: make check-flat-timing TIMING_TOP_FAST_SPEF=build/scripts/missing.spef "
               "(a corner's parasitics missing), and the routed netlists without parasitics, see the verification "
               "datasheet.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="SPEF of the top at one corner, given for slow and for fast")
    parser.add_argument("--channel-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="SPEF of eq_channel at one corner, given for slow and for fast")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--root-gate", required=True,
                        help="instance name of the partition's root clock gate, whose enable register is left out")
    parser.add_argument("--balance", type=float, default=0.1,
                        help="largest difference in ns between the mean clock arrival of the top's registers and "
                             "of a partition's flops, at each corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without wires for a look at a netlist; the check then fails")
    args = parser.parse_args()

    faults = []
    for path in (args.top, args.channel, args.sdc):
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
    for corner in CELL_CORNERS:
        for path in libraries(corner):
            if not os.path.isfile(path):
                faults.append(f"{path} is missing")
    spefs = {}
    if not args.no_parasitics:
        top_files = corner_files(args.top_spef, "top", faults)
        channel_files = corner_files(args.channel_spef, "partition", faults)
        for corner in CELL_CORNERS:
            spefs[corner] = (top_files.get(corner, ""), channel_files.get(corner, ""))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL flat timing: inputs missing")
        return 1

    for corner, (top_spef, channel_spef) in spefs.items():
        print(f"{corner} parasitics: {top_spef} and {channel_spef}")

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    rows = []
    scan_rows = []
    clock_rows = []
    for mode in MODES:
        for corner in CELL_CORNERS:
            top_spef, channel_spef = spefs.get(corner, ("", ""))
            environment = dict(os.environ, FLAT_LIBS=" ".join(libraries(corner)), FLAT_MODE=mode,
                               FLAT_CORNER=corner, FLAT_SDC=args.sdc, FLAT_TOP_NETLIST=args.top,
                               FLAT_CHANNEL_NETLIST=args.channel, FLAT_TOP_SPEF=top_spef,
                               FLAT_CHANNEL_SPEF=channel_spef, FLAT_ROOT_GATE=args.root_gate)
            log = os.path.join(args.out, f"{mode}_{corner}.log")
            command = shlex.split(args.router) + ["-log", log, script]
            subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            text = open(log).read() if os.path.isfile(log) else ""
            match = re.search(r"^FLAT \S+ \S+ setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)",
                              text, re.M)
            if match is None:
                faults.append(f"{mode} {corner}: no figures, see {log}")
                continue
            rows.append((mode, corner, *(float(value) for value in match.groups())))
            if mode == "func":
                match = re.search(r"^FLAT_CLOCK \S+ \S+ top (\d+) (\S+)((?: u_chan\d \d+ \S+){4})\s*$", text, re.M)
                if match is None:
                    faults.append(f"{mode} {corner}: no clock means, see {log}")
                    continue
                fields = match.group(3).split()
                partitions = [(fields[index], int(fields[index + 1]), float(fields[index + 2]))
                              for index in range(0, len(fields), 3)]
                clock_rows.append((corner, int(match.group(1)), float(match.group(2)), partitions))
            if mode == "capture":
                match = re.search(r"^FLAT_SCAN_EN \S+ \S+ setup_wns (\S+) hold_wns (\S+)", text, re.M)
                if match is None:
                    faults.append(f"{mode} {corner}: no scan_en figures, see {log}")
                    continue
                scan_rows.append((mode, corner, *(float(value) for value in match.groups())))

    print(f"{'Mode':<8} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>10} {'Hold WNS':>10} {'Hold TNS':>10}  (ns)")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
        print(f"{mode:<8} {corner:<6} {setup_wns:>10.3f} {setup_tns:>10.3f} {hold_wns:>10.3f} {hold_tns:>10.3f}")
        if setup_wns < 0 or hold_wns < 0:
            faults.append(f"{mode} {corner}: negative slack")
    if scan_rows:
        print("scan_en into the partitions (capture)")
        print(f"{'Mode':<8} {'Corner':<6} {'Setup WNS':>10} {'Hold WNS':>10}  (ns)")
    for mode, corner, setup_wns, hold_wns in scan_rows:
        print(f"{mode:<8} {corner:<6} {setup_wns:>10.3f} {hold_wns:>10.3f}")
        if setup_wns < 0 or hold_wns < 0:
            faults.append(f"{mode} {corner}: negative slack from scan_en into a partition")
    if clock_rows:
        print("Mean clock arrival, midway between early and late (mode func, ns)")
        print(f"{'Corner':<6} {'Level':<8} {'Flops':>6} {'Mean':>8} {'Less top':>9}")
    for corner, top_count, top_mean, partitions in clock_rows:
        print(f"{corner:<6} {'top':<8} {top_count:>6} {top_mean:>8.3f}")
        for name, count, mean in partitions:
            print(f"{corner:<6} {name:<8} {count:>6} {mean:>8.3f} {mean - top_mean:>+9.3f}")
            if abs(mean - top_mean) > args.balance:
                faults.append(f"{corner}: the flops of {name} arrive {mean - top_mean:+.3f} ns from the top's "
                              f"registers, more than {args.balance} ns")
    if len(clock_rows) != len(CELL_CORNERS) and not faults:
        faults.append("clock means missing at a corner")
    if args.no_parasitics:
        faults.append("timed without parasitics, so these figures sign nothing off")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL flat timing")
        return 1
    print(f"PASS flat timing: no negative slack in any mode at either corner, and every partition's flops within "
          f"{args.balance} ns of the top's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
