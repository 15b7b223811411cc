#!/usr/bin/env python3
# ==========================================================================
# gatesim_bist_entry.py
# Stream handshakes at their budgets, netlist with delays
# ==========================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, fail, kit_models, simulate  # noqa: E402
from check_flat_timing import libraries  # noqa: E402

LINE = re.compile(r"^(\d+) (\d+) ([01xz]{2}) ([01xz]{5}) ([01xz]{5})$")
END = re.compile(r"^# end (\d+) cycles (\d+)$")
PORTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdest[1]", "m_axis_tdest[0]")
SYNCHRONIZER = re.compile(r"_sync\.first_stage\b")


# --------------------------------------------------------------------------
# Delays and netlist
# --------------------------------------------------------------------------

def write_delays(args, folder):
    sdf = os.path.join(folder, "urial_eq_slow.sdf")
    means = os.path.join(folder, "clock_means.txt")
    for path in (sdf, means):
        if os.path.isfile(path):
            os.remove(path)
    environment = dict(os.environ, FLAT_LIBS=" ".join(libraries("slow")), FLAT_SDC=args.sdc,
                       FLAT_TOP_NETLIST=args.top, FLAT_CHANNEL_NETLIST=args.channel,
                       FLAT_TOP_SPEF=args.top_spef, FLAT_CHANNEL_SPEF=args.channel_spef,
                       FLAT_SDF=sdf, FLAT_CLOCK_MEANS=means)
    log = os.path.join(folder, "sdf.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_sdf.tcl")
    command = shlex.split(args.router) + ["-log", log, script]
    subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if not os.path.isfile(sdf) or not os.path.isfile(means):
        raise CheckError(f"no SDF or clock means written, see {log}")
    arrivals = {}
    for line in open(means):
        words = line.split()
        arrivals[words[0]] = float(words[3])
    for clock in ("core_clk", "apb_clk"):
        if clock not in arrivals:
            raise CheckError(f"no mean arrival of {clock} in {means}")
    return sdf, arrivals


def renamed_top(path, folder):
    text = open(path).read()
    header = re.compile(r"^module urial_eq\b", re.M)
    if len(header.findall(text)) != 1:
        raise CheckError(f"{path} does not define module urial_eq once")
    target = os.path.join(folder, "urial_eq_netlist.v")
    with open(target, "w") as handle:
        handle.write(header.sub("module urial_eq_netlist", text))
    return target


# --------------------------------------------------------------------------
# Traces
# --------------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        raise CheckError(f"trace {path} was not written")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# budgets "):
        raise CheckError(f"trace {path} has no header")
    cycles, end = [], None
    for number, line in enumerate(lines[1:], 2):
        match = LINE.match(line)
        if match and end is None:
            index = int(match.group(1))
            if index != len(cycles):
                raise CheckError(f"trace {path} line {number}: cycle {index}, expected {len(cycles)}")
            cycles.append((int(match.group(2)), match.group(3), match.group(4), match.group(5)))
            continue
        match = END.match(line)
        if match and end is None:
            end = int(match.group(2))
            continue
        raise CheckError(f"trace {path} line {number} not understood")
    if end is None:
        raise CheckError(f"trace {path} has no end line")
    if end != len(cycles):
        raise CheckError(f"trace {path} ends with {end} cycles but holds {len(cycles)}")
    return lines[0], cycles


def port_text(bits):
    return ", ".join(f"{name} {bit}" for name, bit in zip(PORTS, bits))


def late_cycles(cycles):
    """Cycles whose ports moved after their budget samples. Cycles in which
    core_rst_n is low at either end are left out, since the reset clears the
    ports at any time."""
    found = []
    for index, (time_ps, inputs, budget, settled) in enumerate(cycles[:-1]):
        if inputs[0] != "1" or cycles[index + 1][1][0] != "1":
            continue
        if budget != settled:
            found.append(index)
    return found


def events(cycles):
    """(kind, cycle, release) of every BIST request and reset assertion, as
    the flops sample them. release is the first cycle at which the input is
    back, or the trace length."""
    found = []
    for index in range(1, len(cycles)):
        before, now = cycles[index - 1][1], cycles[index][1]
        for kind, bit, asserted in (("bist", 1, "1"), ("reset", 0, "0")):
            if now[bit] == asserted and before[bit] != asserted:
                release = next((later for later in range(index + 1, len(cycles))
                                if cycles[later][1][bit] != asserted), len(cycles))
                found.append((kind, index, release))
    return found


def fall_offset(cycles, start, release):
    """Cycles from start until the budget samples are all low and stay low
    to release, or None."""
    offset = None
    for index in range(release - 1, start - 1, -1):
        if cycles[index][2] != "00000":
            break
        offset = index - start
    return offset


# --------------------------------------------------------------------------
# One testbench run on both sides
# --------------------------------------------------------------------------

def run_side(folder, side, sources, words, timeout, delays=None):
    trace = os.path.join(folder, f"{side}.trace")
    for path in (trace, os.path.join(folder, f"{side}_violations.txt")):
        if os.path.isfile(path):
            os.remove(path)
    status, text = simulate(folder, side, sources, ["urial_eq_tb"],
                            words + [f"+budget_trace={os.path.abspath(trace)}"], timeout=timeout, delays=delays)
    complaint = re.search(r"^BUDGET_TRACE .*$", text, re.M)
    if complaint:
        raise CheckError(f"{side}: {complaint.group(0)}")
    return status, bench_verdict(text), [line for line in text.splitlines() if line.startswith("ERROR ")], trace


def violation_groups(path):
    """Timing check violations of a report with a header row, grouped by
    instance, synchronizer first stages apart."""
    if not os.path.isfile(path):
        return None
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or "instance" not in rows[0] or "check" not in rows[0]:
        return None
    instance, check = rows[0].index("instance"), rows[0].index("check")
    groups = {}
    for row in rows[1:]:
        if len(row) > max(instance, check):
            key = (row[instance], row[check])
            groups[key] = groups.get(key, 0) + 1
    synchronizers = sum(count for (name, _), count in groups.items() if SYNCHRONIZER.search(name))
    others = {key: count for key, count in groups.items() if not SYNCHRONIZER.search(key[0])}
    return synchronizers, others


def classify(cycles, index, reference_events):
    """Cause of a difference at a cycle: the asynchronous reset's way to the
    ports around an assertion (or power-on), a BIST entry, or other."""
    if cycles[0][1][0] == "0" and index <= 1:
        return "reset"
    for kind, start, _ in reference_events:
        if kind == "reset" and start - 1 <= index <= start + 1:
            return "reset"
        if kind == "bist" and start <= index <= start + 4:
            return "bist"
    return "other"


def compare_run(words, sources, delays, timeout, folder):
    os.makedirs(folder, exist_ok=True)
    faults = []
    results = {}
    for side in ("rtl", "netlist"):
        status, verdict, errors, trace = run_side(folder, side, sources[side], words, timeout,
                                                  delays if side == "netlist" else None)
        results[side] = (status, verdict, errors, trace)
        if verdict is None:
            faults.append(f"{side}: the testbench did not finish (exit {status}, log {folder}/{side}.log)")
        elif verdict != "BENCH PASS" or status != 0:
            faults.append(f"{side}: {verdict} (exit {status})")
            faults += [f"  {error}" for error in errors[:6]]

    traces = {}
    for side in ("rtl", "netlist"):
        try:
            traces[side] = read_trace(results[side][3])[1]
        except CheckError as error:
            faults.append(str(error))
    if len(traces) < 2:
        return faults, None
    reference, netlist = traces["rtl"], traces["netlist"]
    summary = {"cycles": (len(reference), len(netlist)), "verdicts": (results["rtl"][1], results["netlist"][1])}
    if len(reference) != len(netlist):
        faults.append(f"the RTL trace holds {len(reference)} cycles, the netlist trace {len(netlist)}")

    # Budget samples cycle by cycle, while the bench drives both sides alike.
    # Its APB accesses cross into the core a cycle later or sooner in a run
    # with delays, which can move the rest of a reactive bench in time.
    found = {side: events(cycles) for side, cycles in (("rtl", reference), ("netlist", netlist))}
    parting = next((index for index, (left, right) in enumerate(zip(reference, netlist)) if left[1] != right[1]),
                   None)
    differing = {"reset": [], "bist": [], "other": []}
    for index, (left, right) in enumerate(zip(reference[:parting], netlist[:parting])):
        if left[2] != right[2]:
            differing[classify(reference, index, found["rtl"])].append(index)
    summary["differing"] = {cause: len(indices) for cause, indices in differing.items()}
    summary["parting"] = parting
    for cause, indices in differing.items():
        for index in indices[:4]:
            time_ps, _, budget, _ = reference[index]
            faults.append(f"cycle {index} at {time_ps / 1000:.3f} ns ({cause}): RTL {port_text(budget)}; "
                          f"netlist {port_text(netlist[index][2])}")
    if parting is not None:
        faults.append(f"the bench's inputs part at cycle {parting} ({reference[parting][0] / 1000:.3f} ns, "
                      f"core_rst_n,mbist_en {reference[parting][1]} and {netlist[parting][1]}), so later cycles "
                      f"are not compared")

    # Every cycle settled by its budgets, and every BIST entry as early as
    # the RTL's, over the whole run
    summary["late"] = (len(late_cycles(reference)), len(late_cycles(netlist)))
    for side, cycles in (("RTL", reference), ("netlist", netlist)):
        for index in late_cycles(cycles)[:4]:
            time_ps, _, budget, settled = cycles[index]
            faults.append(f"{side} cycle {index} at {time_ps / 1000:.3f} ns moves after a budget: "
                          f"{port_text(budget)}; settled {port_text(settled)}")
    summary["events"] = {}
    for kind in ("bist", "reset"):
        pairs = [[event for event in found[side] if event[0] == kind] for side in ("rtl", "netlist")]
        offsets = [fall_offset(reference, start, release) for _, start, release in pairs[0]]
        if not pairs[0] or len(pairs[0]) != len(pairs[1]) or None in offsets:
            summary["events"][kind] = (len(pairs[0]), len(pairs[1]), None, None)
            if kind == "bist":
                faults.append(f"{len(pairs[0])} BIST requests in the RTL trace and {len(pairs[1])} in the "
                              f"netlist trace, or an RTL request without its ports held low")
            continue
        offset = max(offsets)
        later = [(start, index) for _, start, release in pairs[1] for index in range(start + offset, release)
                 if netlist[index][2] != "00000"]
        summary["events"][kind] = (len(pairs[0]), len(pairs[1]), offset, not later)
        if kind == "bist" and later:
            start, index = later[0]
            faults.append(f"BIST request at netlist cycle {start}: cycle {index} has {port_text(netlist[index][2])} "
                          f"at the budgets, where the RTL holds all low from {offset} cycles after the request")
    summary["violations"] = violation_groups(os.path.join(folder, "netlist_violations.txt"))
    return faults, summary


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Testbench runs on the netlists with slow corner delays, the stream handshakes sampled at "
                    "their port budgets against the RTL.",
        epilog="Seen to fail on the release 2.0 netlists, see run bistentry-1.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", required=True, help="slow corner SPEF of the top")
    parser.add_argument("--channel-spef", required=True, help="slow corner SPEF of eq_channel")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--wrapper", required=True, help="top that delays the clock pins of the netlist")
    parser.add_argument("--test", action="append", required=True, help="testbench run, given once for each")
    parser.add_argument("--period", type=float, default=6.25, help="core clock period in ns")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds each simulation may take")
    parser.add_argument("--unaligned", action="store_true",
                        help="leave the clock pins undelayed, so the bench drives and samples the pins against "
                             "the clock at the pin; the check then fails")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in (args.top, args.channel, args.top_spef, args.channel_spef, args.sdc, args.design,
                                 args.bench, args.monitor, args.wrapper) if not os.path.isfile(path)]
    missing += [path for path in libraries("slow") if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"  {path} is missing")
        fail("gatesim bist entry: inputs missing")

    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "summary.txt")
    if os.path.isfile(summary_path):
        os.remove(summary_path)
    design = json.load(open(args.design))
    apb_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "apb_clk")

    sdf, arrivals = write_delays(args, args.out)
    core_delay = (args.period - arrivals["core_clk"]) % args.period
    apb_delay = (apb_period - arrivals["apb_clk"]) % apb_period
    if args.unaligned:
        core_delay = apb_delay = 0.0
    print(f"  SDF {sdf}")
    print(f"  mean clock arrival core_clk {arrivals['core_clk']:.3f} ns, apb_clk {arrivals['apb_clk']:.3f} ns; "
          f"clock pins delayed {core_delay:.3f} and {apb_delay:.3f} ns")

    netlist_top = renamed_top(args.top, args.out)
    sources = {
        "rtl": kit_models() + design["files"] + [args.bench, args.monitor],
        "netlist": kit_models() + [args.channel, netlist_top, args.wrapper, args.bench, args.monitor],
    }

    rows, failed = [], []
    for test in args.test:
        folder = os.path.join(args.out, test)
        words = [f"+test={test}", f"+period_ns={args.period:g}", f"+core_clock_delay_ns={core_delay:.4f}",
                 f"+apb_clock_delay_ns={apb_delay:.4f}"]
        delays = (sdf, "urial_eq_tb.dut.u_netlist", os.path.join(folder, "netlist_violations.txt"))
        faults, summary = compare_run(words, sources, delays, args.timeout, folder)
        rows.append((test, summary))
        print(f"{test}: {'FAIL' if faults else 'PASS'}")
        if summary:
            print(f"  cycles RTL {summary['cycles'][0]}, netlist {summary['cycles'][1]}; testbench "
                  f"{summary['verdicts'][0]} and {summary['verdicts'][1]}")
            counts = summary["differing"]
            compared = summary["parting"] if summary["parting"] is not None else min(summary["cycles"])
            print(f"  cycles differing at the budgets: {sum(counts.values())} of {compared} compared "
                  f"(reset assertion {counts['reset']}, BIST entry {counts['bist']}, other {counts['other']})")
            print(f"  cycles whose ports move after a budget sample: RTL {summary['late'][0]}, "
                  f"netlist {summary['late'][1]}")
            for kind, (left, right, offset, held) in summary["events"].items():
                reading = ("" if offset is None else
                           f"; RTL ports low {offset} cycles after, netlist {'the same' if held else 'later'}")
                print(f"  {kind} events: RTL {left}, netlist {right}{reading}")
            if summary["violations"] is None:
                print("  timing checks: no report")
            else:
                synchronizers, others = summary["violations"]
                print(f"  timing check violations (not judged): {synchronizers} at synchronizer first stages, "
                      f"{sum(others.values())} elsewhere on {len(others)} instance checks")
                for (instance, check), count in sorted(others.items(), key=lambda item: -item[1])[:8]:
                    print(f"    {count:5d} {check} {instance}")
        for fault in faults[:24]:
            print(f"  {fault}")
        if faults:
            failed.append(test)

    with open(summary_path, "w") as handle:
        for test, summary in rows:
            if summary and summary["violations"] is not None:
                synchronizers, others = summary["violations"]
                summary["violations"] = [synchronizers, sum(others.values())]
            handle.write(f"{test} {'FAIL' if test in failed else 'PASS'} {json.dumps(summary)}\n")
    if failed or args.unaligned:
        fail(f"gatesim bist entry: {', '.join(failed) or 'clock pins left undelayed'}")
    print(f"PASS gatesim bist entry: {', '.join(args.test)} pass on the netlists with delays, and the stream "
          f"handshakes equal the RTL's at their budgets in every cycle")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"gatesim bist entry: {error}")
