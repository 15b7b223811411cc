#!/usr/bin/env python3
# ==========================================================================
# check_bist_entry.py
# Stream handshake falls at BIST entry within their budgets
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CELL_CORNERS, corner_files, libraries  # noqa: E402

NUMBER = r"(-?[0-9.]+)"


def read_log(text, corner):
    found = {"missing": re.findall(rf"^ENTRY_MISSING {corner} (\S+) (\S+)$", text, re.M),
             "setup": {}, "port": {}, "clear": {}, "reset": {}}
    for name, rest in re.findall(rf"^ENTRY_SETUP {corner} (\S+) (.*)$", text, re.M):
        match = re.fullmatch(rf"{NUMBER} (\S+)", rest)
        found["setup"][name] = (float(match.group(1)), match.group(2)) if match else None
    for kind in ("port", "clear"):
        for port, flop, rest in re.findall(rf"^ENTRY_{kind.upper()} {corner} (\S+) (\S+) (.*)$", text, re.M):
            values = rest.split()
            found[kind][port] = (flop, *map(float, values)) if len(values) == 5 else (flop,)
    for port, flop, rest in re.findall(rf"^ENTRY_RESET {corner} (\S+) (\S+) (\S+)$", text, re.M):
        found["reset"][port] = (flop, None if rest == "none" else float(rest))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of the stream handshake falls at BIST entry at both corners: setup from the "
                    "condition that sets func_hold into each port flop, and each flop's path to its port against "
                    "the port budget. The core reset's path to each port is held to its own bound.",
        epilog="Seen to fail on the release 2.0 final databases (run bistentry-1) and with a reset bound of 5 ns "
               "(run bistentry-2).")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--channel-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", action="append", required=True, metavar="PORT=FLOP=BUDGET",
                        help="port, the register that drives it and its budget in ns after the clock edge")
    parser.add_argument("--source", action="append", required=True,
                        help="register of the condition that sets func_hold, a bus name for all its bits")
    parser.add_argument("--hold", required=True, help="func_hold's register, where the clear's path starts")
    parser.add_argument("--reset-bound", type=float, default=10.0,
                        help="ns from the core_rst_n pin's fall within which the clear must reach each port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    for path in (args.top, args.channel, args.sdc):
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
    for corner in CELL_CORNERS:
        for path in libraries(corner):
            if not os.path.isfile(path):
                faults.append(f"{path} is missing")
    top_files = corner_files(args.top_spef, "top", faults)
    channel_files = corner_files(args.channel_spef, "partition", faults)
    ports = []
    for entry in args.port:
        words = entry.split("=")
        if len(words) != 3:
            faults.append(f"--port {entry}: not PORT=FLOP=BUDGET")
            continue
        ports.append((words[0], words[1], float(words[2])))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL bist entry timing: inputs missing")
        return 1

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bist_entry_timing.tcl")
    results = {}
    for corner in CELL_CORNERS:
        log = os.path.join(args.out, f"{corner}.log")
        if os.path.isfile(log):
            os.remove(log)
        environment = dict(os.environ, FLAT_LIBS=" ".join(libraries(corner)), FLAT_CORNER=corner,
                           FLAT_SDC=args.sdc, FLAT_TOP_NETLIST=args.top, FLAT_CHANNEL_NETLIST=args.channel,
                           FLAT_TOP_SPEF=top_files[corner], FLAT_CHANNEL_SPEF=channel_files[corner],
                           ENTRY_PORTS=" ".join("=".join(map(str, port)) for port in ports),
                           ENTRY_SOURCES=" ".join(args.source), ENTRY_HOLD=args.hold)
        command = shlex.split(args.router) + ["-log", log, script]
        subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(log).read() if os.path.isfile(log) else ""
        if not re.search(rf"^ENTRY_SOURCES {corner} ", text, re.M):
            faults.append(f"{corner}: the session stopped, see {log}")
            continue
        results[corner] = read_log(text, corner)

    print("Setup from the entry condition into each port flop (ns)")
    print(f"{'Corner':<6} {'Flop':<26} {'Slack':>8}  Worst startpoint")
    for corner, found in results.items():
        for kind, name in found["missing"]:
            faults.append(f"{corner}: no {kind} register {name}")
        for port, flop, budget in ports:
            setup = found["setup"].get(flop, "absent")
            if setup == "absent":
                if ("flop", flop) not in found["missing"]:
                    faults.append(f"{corner}: no setup figure for {flop}")
                continue
            if setup is None:
                print(f"{corner:<6} {flop:<26} {'none':>8}")
                faults.append(f"{corner}: no path from the entry condition into {flop}")
                continue
            print(f"{corner:<6} {flop:<26} {setup[0]:>8.3f}  {setup[1]}")
            if setup[0] < 0:
                faults.append(f"{corner}: setup into {flop} fails by {-setup[0]:.3f} ns")

    print("Port flop to port, after the clock edge at the budgets' reference register (ns)")
    print(f"{'Corner':<6} {'Port':<16} {'Edge':>7} {'Arrival':>8} {'Budget':>7} {'CRPR':>6} {'Slack':>7}  Flop")
    for corner, found in results.items():
        for port, flop, budget in ports:
            figures = found["port"].get(port)
            if figures is None:
                continue
            if len(figures) == 1:
                print(f"{corner:<6} {port:<16} {'none':>7}")
                faults.append(f"{corner}: no path from {figures[0]} to {port}")
                continue
            name, arrival, edge, encoded, pessimism, slack = figures
            print(f"{corner:<6} {port:<16} {edge:>7.3f} {arrival:>8.3f} {encoded:>7.3f} {pessimism:>6.3f} "
                  f"{slack:>7.3f}  {name}")
            if abs(encoded - budget) > 0.001:
                faults.append(f"{corner}: the constraints give {port} {encoded:.3f} ns after the edge, "
                              f"not its budget of {budget:.3f} ns")
            if slack < 0:
                faults.append(f"{corner}: {port} arrives {arrival:.3f} ns after the edge, {-slack:.3f} ns late")

    print("func_hold through the asynchronous clear of each port flop, not judged (ns)")
    print(f"{'Corner':<6} {'Port':<16} {'Arrival':>8} {'Budget':>7} {'Over':>8}  Flop")
    for corner, found in results.items():
        for port, figures in found["clear"].items():
            if len(figures) == 1:
                print(f"{corner:<6} {port:<16} {'none':>8}          {figures[0]}")
                continue
            name, arrival, edge, encoded, pessimism, slack = figures
            print(f"{corner:<6} {port:<16} {arrival:>8.3f} {encoded:>7.3f} {arrival - encoded:>+8.3f}  {name}")

    print(f"core_rst_n through the same clears, after the pin falls, against {args.reset_bound:.3f} ns")
    print(f"{'Corner':<6} {'Port':<16} {'Arrival':>8} {'Slack':>7}  Flop")
    for corner, found in results.items():
        for port, flop, budget in ports:
            if port not in found["reset"]:
                faults.append(f"{corner}: no reset figure for {port}")
                continue
            name, arrival = found["reset"][port]
            if arrival is None:
                print(f"{corner:<6} {port:<16} {'none':>8} {'':>7}  {name}")
                faults.append(f"{corner}: no path from core_rst_n through the clear of {name} to {port}")
                continue
            print(f"{corner:<6} {port:<16} {arrival:>8.3f} {args.reset_bound - arrival:>7.3f}  {name}")
            if arrival > args.reset_bound:
                faults.append(f"{corner}: core_rst_n reaches {port} {arrival:.3f} ns after the pin, "
                              f"over {args.reset_bound:.3f} ns")

    if len(results) != len(CELL_CORNERS) and not faults:
        faults.append("a corner gave no figures")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL bist entry timing")
        return 1
    print("PASS bist entry timing: every port flop is set up from the entry condition and reaches its port within "
          "its budget, and the core reset clears every port within its bound, at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
