#!/usr/bin/env python3
# ==========================================================================
# check_flat_timing.py
# Setup and hold of urial_eq across the hierarchy
# ==========================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = [f"RM_IHPSG13_1P_256x{width}_c2_bm_bist" for width in (32, 48, 64)]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
# Slow timing takes the maximum RC extraction and fast the minimum
SPEF_WORDS = {"slow": ("slow", "max"), "fast": ("fast", "min")}
MODES = ("func", "shift", "mbist")


def libraries(corner):
    files = [os.path.join(KIT_REF, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")]
    files += [os.path.join(KIT_REF, "sg13g2_sram", "lib", f"{master}_{SRAM_CORNERS[corner]}.lib")
              for master in SRAM_MASTERS]
    return files


def parasitics(path, corner):
    """A SPEF file serves every corner; in a folder the file named after the
    corner or its RC extreme is taken."""
    if os.path.isfile(path):
        return path
    candidates = sorted(glob.glob(os.path.join(path, "*.spef")))
    for word in SPEF_WORDS[corner]:
        found = [candidate for candidate in candidates if word in os.path.basename(candidate).lower()]
        if found:
            return found[0]
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of both levels' netlists and parasitics in every mode at both corners.",
        epilog="Seen to fail: make check-flat-timing TIMING_TOP_SPEF=build/scripts/missing.spef "
               "(missing parasitics), and the routed netlists without parasitics, see the verification datasheet.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF file or folder of the top")
    parser.add_argument("--channel-spef", required=True, help="SPEF file or folder of eq_channel")
    parser.add_argument("--sdc", required=True)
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
        for corner in CELL_CORNERS:
            top_spef = parasitics(args.top_spef, corner)
            channel_spef = parasitics(args.channel_spef, corner)
            if top_spef is None or channel_spef is None:
                faults.append(f"no {corner} parasitics in {args.top_spef if top_spef is None else args.channel_spef}")
            spefs[corner] = (top_spef or "", channel_spef or "")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL flat timing: inputs missing")
        return 1

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    rows = []
    for mode in MODES:
        for corner in CELL_CORNERS:
            top_spef, channel_spef = spefs.get(corner, ("", ""))
            environment = dict(os.environ, FLAT_LIBS=" ".join(libraries(corner)), FLAT_MODE=mode,
                               FLAT_CORNER=corner, FLAT_SDC=args.sdc, FLAT_TOP_NETLIST=args.top,
                               FLAT_CHANNEL_NETLIST=args.channel, FLAT_TOP_SPEF=top_spef,
                               FLAT_CHANNEL_SPEF=channel_spef)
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

    print(f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>10} {'Hold WNS':>10} {'Hold TNS':>10}  (ns)")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
        print(f"{mode:<6} {corner:<6} {setup_wns:>10.3f} {setup_tns:>10.3f} {hold_wns:>10.3f} {hold_tns:>10.3f}")
        if setup_wns < 0 or hold_wns < 0:
            faults.append(f"{mode} {corner}: negative slack")
    if args.no_parasitics:
        faults.append("timed without parasitics, so these figures sign nothing off")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL flat timing")
        return 1
    print("PASS flat timing: no negative slack in any mode at either corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
