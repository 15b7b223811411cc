#!/usr/bin/env python3
# ==========================================================================
# check_power.py
# Full-load, one-channel and idle power ratios
# ==========================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (SRAM_MASTERS, KIT_REF, CheckError, bench_verdict, fail, kit_models, read_netlist,  # noqa: E402
                       simulate, write_pin_saif)

RUNS = ("workload", "one_channel", "idle")
IDLE_LIMIT = 0.15
ONE_CHANNEL_LIMIT = 0.40
CORNER = "typ_1p20V_25C"
SPEF_WORDS = ("typ", "nom")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
LEVELS = ("urial_eq", "u_chan0", "u_chan1", "u_chan2", "u_chan3")
PARTS = ("logic", "clock", "sram")


def libraries():
    files = [os.path.join(KIT_REF, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")]
    files += [os.path.join(KIT_REF, "sg13g2_sram", "lib", f"{master}_{CORNER}.lib") for master in SRAM_MASTERS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"{missing[0]} is missing")
    return files


def sram_power_modelled(path):
    """An SRAM view counts as a full model when it holds access energy, not
    only zero internal power and leakage."""
    text = open(path).read()
    energies = re.findall(r"internal_power\s*\(\s*\)\s*\{.*?values\s*\(\s*\"?([0-9.eE+-]+)", text, re.S)
    return any(float(value) > 0 for value in energies)


def parasitics(path):
    if os.path.isfile(path):
        return path
    candidates = sorted(glob.glob(os.path.join(path, "*.spef")))
    for word in SPEF_WORDS:
        found = [candidate for candidate in candidates if word in os.path.basename(candidate).lower()]
        if found:
            return found[0]
    return None


def read_report(text):
    block = re.search(r"^POWER report begin$(.*?)^POWER report end$", text, re.M | re.S)
    if block is None:
        return None
    figures = {}
    for line in block.group(1).splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            try:
                figures[words[0]] = 1000.0 * float(words[4])
            except ValueError:
                continue
    return figures if "Total" in figures else None


def read_levels(text):
    block = re.search(r"^POWER levels begin$(.*?)^POWER levels end$", text, re.M | re.S)
    if block is None:
        return None
    levels = {}
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in LEVELS and words[1] in PARTS:
            levels[(words[0], words[1])] = 1000.0 * float(words[5])
    return levels


# --------------------------------------------------------------------------
# Run reports
# --------------------------------------------------------------------------

def level_rows(levels):
    rows = [(level, [levels.get((level, part), 0.0) for part in PARTS]) for level in LEVELS]
    partitions = [sum(levels.get((level, part), 0.0) for level in LEVELS[1:]) for part in PARTS]
    block = [sum(levels.get((level, part), 0.0) for level in LEVELS) for part in PARTS]
    return rows[:1] + [("partitions", partitions)] + rows[1:] + [("block", block)]


def write_report(path, run, test, figures, ratios, args, spefs, mark):
    lines = [f"Power of run {run} (+test={test}) at the typical corner ({CORNER}){mark}", ""]
    lines.append(f"{'netlists':<12} {args.top}, {args.channel}")
    lines.append(f"{'parasitics':<12} {spefs[0] or 'none'}, {spefs[1] or 'none'} (read for u_chan0 to u_chan3)")
    lines.append(f"{'window':<12} {figures['window'] / 1000:.2f} us from {figures['start'] / 1000:.2f} us")
    lines.append(f"{'activity':<12} {figures['pins']} cell pins given activity, {figures['annotated']} annotated")
    lines.append("")
    lines.append(f"{'Level':<12} {'Logic (mW)':>11} {'Clock (mW)':>11} {'SRAM (mW)':>11} {'Total (mW)':>11}")
    for name, values in level_rows(figures["levels"]):
        indent = "  " if name.startswith("u_chan") else ""
        lines.append(f"{indent + name:<12} {values[0]:>11.3f} {values[1]:>11.3f} {values[2]:>11.3f} {sum(values):>11.3f}")
    lines.append("")
    lines.append("Logic is the sequential and combinational cells outside the clock network. The clock")
    lines.append("network holds every cell whose outputs all carry a clock, clock gates included. All")
    lines.append("figures are estimates at the typical corner alone, SRAM power from the views' access energy.")
    summed = sum(figures["levels"].values())
    lines.append(f"Summed over the cells {summed:.3f} mW, design total {figures['Total']:.3f} mW.")
    lines.append("")
    lines.append("Budget ratios of the three runs")
    for label, value, limit in ratios:
        shown = f"{100 * value:6.1f}%" if value is not None else "   n/a "
        lines.append(f"  {label:<50} {shown}  (limit {100 * limit:.0f}%)")
    if args.no_parasitics:
        lines += ["", "Wires were left out, so these figures sign nothing off."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Power of the testbench's workload, one_channel and idle runs on the netlists.",
        epilog="Seen to fail: make check-power POWER_IDLE_TEST=workload (the full-load run stands in for "
               "idle, so the idle ratio is about 100%%), see the verification datasheet.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF file or folder of the top")
    parser.add_argument("--channel-spef", required=True, help="SPEF file or folder of eq_channel")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", action="append", default=[], metavar="RUN=TEST",
                        help="run TEST of the testbench for RUN")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="wires left out for a look at a netlist; the check then fails")
    args = parser.parse_args()

    tests = {run: run for run in RUNS}
    for pair in args.test:
        run, test = pair.split("=", 1)
        tests[run] = test

    faults = []
    for run in RUNS:
        stale = os.path.join(args.out, f"{run}_report.txt")
        if os.path.isfile(stale):
            os.remove(stale)
    libs = libraries()
    spefs = ("", "")
    if not args.no_parasitics:
        spefs = (parasitics(args.top_spef), parasitics(args.channel_spef))
        if None in spefs:
            raise CheckError(f"no typical parasitics in {args.top_spef if spefs[0] is None else args.channel_spef}")
    estimate = not all(sram_power_modelled(path) for path in libs[1:])
    modules = read_netlist(args.channel)
    modules.update(read_netlist(args.top))
    if "eq_channel" not in modules or "urial_eq" not in modules:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    sources = kit_models() + [args.channel, args.top, args.bench, args.window]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")

    results = {}
    for run in RUNS:
        # Window from the first pass, activity from the second
        plusargs = [f"+test={tests[run]}"]
        status, text = simulate(args.out, f"{run}_window", sources, ["urial_eq_tb", "power_window"], plusargs,
                                netlist=True)
        start = re.search(r"^WINDOW start ([0-9.]+) ns$", text, re.M)
        end = re.search(r"^WINDOW end ([0-9.]+) ns$", text, re.M)
        verdict = bench_verdict(text)
        if verdict != "BENCH PASS" or start is None or end is None:
            faults.append(f"{run}: +test={tests[run]} gave {verdict or 'no verdict'}"
                          f"{'' if start else ', no enabling CTRL write'} (log {args.out}/{run}_window.log)")
            continue
        saif = os.path.join(args.out, f"{run}.saif")
        status, text = simulate(args.out, run, sources, ["urial_eq_tb", "power_window"], plusargs, netlist=True,
                                activity=(saif, "urial_eq_tb.dut", float(start.group(1))))
        if status != 0 or not os.path.isfile(saif):
            faults.append(f"{run}: no activity written (log {args.out}/{run}.log)")
            continue

        # The simulator reports nets, and the power reader looks for pins
        pin_saif = os.path.join(args.out, f"{run}_pins.saif")
        pins = write_pin_saif(saif, pin_saif, "urial_eq_tb/dut", modules, "urial_eq")

        log = os.path.join(args.out, f"{run}_power.log")
        environment = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_SDC=args.sdc, POWER_TOP_NETLIST=args.top,
                           POWER_CHANNEL_NETLIST=args.channel, POWER_TOP_SPEF=spefs[0],
                           POWER_CHANNEL_SPEF=spefs[1], POWER_SAIF=pin_saif, POWER_SCOPE="urial_eq_tb/dut")
        subprocess.run(shlex.split(args.router) + ["-log", log, script], env=environment,
                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(log).read() if os.path.isfile(log) else ""
        figures = read_report(text)
        annotated = re.search(r"Annotated (\d+) pin activities", text)
        print(f"  {run}: window from {float(start.group(1)) / 1000:.2f} us, {pins} cell pins given activity, "
              f"{annotated.group(1) if annotated else 'no'} annotated")
        if figures is None:
            faults.append(f"{run}: no power report (log {log})")
            continue
        figures["cells"] = figures["Total"] - figures.get("Macro", 0.0) - figures.get("Pad", 0.0)
        figures["window"] = float(end.group(1)) - float(start.group(1))
        figures["start"] = float(start.group(1))
        figures["pins"] = pins
        figures["annotated"] = annotated.group(1) if annotated else "none"
        figures["levels"] = read_levels(text)
        results[run] = figures

    mark = " (estimate)" if estimate else ""
    print(f"{'Run':<12} {'Window (us)':>11} {'Cells (mW)':>11} {'SRAM (mW)':>10} {'Block (mW)':>11}")
    for run, figures in results.items():
        print(f"{run:<12} {figures['window'] / 1000:>11.2f} {figures['cells']:>11.3f} "
              f"{figures.get('Macro', 0.0):>10.3f} {figures['Total']:>11.3f}{mark}")
    if estimate:
        print("  SRAM power rests on views without access energy, so block figures are estimates")

    idle_ratio = one_ratio = None
    if "workload" in results:
        full = results["workload"]
        if "idle" in results:
            idle_ratio = ratio = results["idle"]["cells"] / full["cells"]
            print(f"idle cells / full-load cells:       {100 * ratio:6.1f}%  (limit {100 * IDLE_LIMIT:.0f}%)")
            if ratio > IDLE_LIMIT:
                faults.append(f"idle standard-cell power is {100 * ratio:.1f}% of full load")
        if "one_channel" in results:
            one_ratio = ratio = results["one_channel"]["Total"] / full["Total"]
            print(f"one-channel block / full-load block: {100 * ratio:6.1f}%  (limit {100 * ONE_CHANNEL_LIMIT:.0f}%)"
                  f"{mark}")
            if ratio > ONE_CHANNEL_LIMIT:
                faults.append(f"one-channel block power is {100 * ratio:.1f}% of full load")

    # One report a run, with the breakdown and both ratios
    ratios = [("idle logic and clock / full-load logic and clock", idle_ratio, IDLE_LIMIT),
              ("one-channel block / full-load block", one_ratio, ONE_CHANNEL_LIMIT)]
    for run, figures in results.items():
        report = os.path.join(args.out, f"{run}_report.txt")
        if figures["levels"] is None:
            print(f"  {run}: no breakdown by level in {args.out}/{run}_power.log, so no {report}")
            continue
        write_report(report, run, tests[run], figures, ratios, args, spefs, mark)
        print(f"  {run}: report {report}")
    if args.no_parasitics:
        faults.append("wires left out, so these figures sign nothing off")
    if faults or len(results) != len(RUNS):
        for fault in faults:
            print(f"  {fault}")
        fail("power")
    print("PASS power: both ratios within their limits")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"power: {error}")
