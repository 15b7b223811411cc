#!/usr/bin/env python3
# ==========================================================================
# gatesim_bist_entry.py
# Stream handshakes at their budgets, netlist with delays
# ==========================================================================

import argparse
import bisect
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
RESET = re.compile(r"^reset (\d+) (-?\d+) ([01xz]{5})((?: \d+){5})$")
END = re.compile(r"^# end (\d+) cycles (\d+)$")
PORTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdest[1]", "m_axis_tdest[0]")
SYNCHRONIZER = re.compile(r"_sync\.first_stage\b")

# The bench checks the handshakes a quarter period after it pulls core_rst_n
# low, which holds only without delays. These errors are taken from the
# netlist run when they fall inside the reset bound of a fall.
HELD_ERROR = re.compile(r"^ERROR at ([\d.]+) ns \(test \S+\): (s_axis_tready|m_axis_tvalid) high while the core "
                        r"is held$")
BENCH_ERROR_LIMIT = 12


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
    cycles, resets, end = [], [], None
    for number, line in enumerate(lines[1:], 2):
        match = LINE.match(line)
        if match and end is None:
            index = int(match.group(1))
            if index != len(cycles):
                raise CheckError(f"trace {path} line {number}: cycle {index}, expected {len(cycles)}")
            cycles.append((int(match.group(2)), match.group(3), match.group(4), match.group(5)))
            continue
        match = RESET.match(line)
        if match and end is None:
            resets.append((int(match.group(1)), int(match.group(2)), match.group(3),
                           [int(word) for word in match.group(4).split()]))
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
    if not cycles:
        raise CheckError(f"trace {path} holds no cycle")
    return lines[0], cycles, resets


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
# Simulator runs and timing checks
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


def violations_after(path, moments, span_ps):
    """Timing check violations within span_ps after any of the moments (ps),
    as (offset ps, check, instance, cell) rows."""
    if not os.path.isfile(path):
        return []
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or not {"t", "instance", "check", "cell"} <= set(rows[0]):
        return []
    columns = [rows[0].index(name) for name in ("t", "check", "instance", "cell")]
    found = []
    for row in rows[1:]:
        if len(row) <= max(columns) or not row[columns[0]].isdigit():
            continue
        time, check, instance, cell = (row[column] for column in columns)
        for moment in moments:
            if 0 <= int(time) - moment < span_ps:
                found.append((int(time) - moment, check, instance, cell))
                break
    return found


def cell_kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if "lgcp" in cell:
        return "clock gate"
    return "flop"


def violation_text(rows):
    """Counts by check and kind of cell, with the range of offsets."""
    groups = {}
    for offset, check, _, cell in rows:
        groups.setdefault((check, cell_kind(cell)), []).append(offset)
    return "; ".join(f"{len(offsets)} {check} at {kind}s {min(offsets) / 1000:.2f} to {max(offsets) / 1000:.2f} ns"
                     for (check, kind), offsets in sorted(groups.items()))


def classify(cycles, index, reference_events):
    """Cause of a difference at a cycle: a reset assertion (or power-on), a
    BIST entry, or other."""
    if cycles[0][1][0] == "0" and index <= 1:
        return "reset"
    for kind, start, _ in reference_events:
        if kind == "reset" and start - 1 <= index <= start + 1:
            return "reset"
        if kind == "bist" and start <= index <= start + 4:
            return "bist"
    return "other"


# --------------------------------------------------------------------------
# Reset assertion
# --------------------------------------------------------------------------

def reset_faults(side, resets, bound_ps):
    """Every port must reach its reset value within the bound of each
    core_rst_n fall and keep it until the release."""
    faults = []
    for fall, release, values, settle in resets:
        moment = f"{fall / 1000:.3f} ns"
        for name, value, time in zip(PORTS, values, settle):
            if value != "0":
                ending = "the end of the run" if release < 0 else "the release"
                faults.append(f"{side}: core_rst_n falls at {moment} and {name} is {value} at {ending}")
            elif time > bound_ps:
                faults.append(f"{side}: core_rst_n falls at {moment} and {name} reaches 0 only "
                              f"{time / 1000:.3f} ns later, over {bound_ps / 1000:.3f} ns")
    return faults


def reset_masks(cycles, resets, budgets_ps):
    """Cycle index to the port positions whose budget samples lie between a
    core_rst_n fall and the port's arrival at its reset value (or the
    release, where it never arrives)."""
    masks = {}
    starts = [cycle[0] for cycle in cycles]
    for fall, release, values, settle in resets:
        open_end = release if release >= 0 else float("inf")
        ends = [fall + time if value == "0" else open_end for value, time in zip(values, settle)]
        index = max(0, bisect.bisect_left(starts, fall - max(budgets_ps)))
        while index < len(cycles) and starts[index] <= max(ends):
            for position, (budget, end) in enumerate(zip(budgets_ps, ends)):
                if fall <= starts[index] + budget <= end:
                    masks.setdefault(index, set()).add(position)
            index += 1
    return masks


def bench_faults(side, status, verdict, errors, resets, bound_ps):
    """The RTL run must pass the bench. The netlist run must finish, and its
    only errors may be the bench's reset check within the bound of a fall."""
    if verdict is None:
        return [f"{side}: the testbench did not finish (exit {status})"], []
    if status != 0:
        return [f"{side}: {verdict} (exit {status})"], []
    if side == "rtl":
        return ([] if verdict == "BENCH PASS" else [f"rtl: {verdict}"] + [f"  {error}" for error in errors[:6]]), []
    faults, taken = [], []
    count = re.match(r"BENCH FAIL \((\d+) errors?\)", verdict)
    if count and int(count.group(1)) >= BENCH_ERROR_LIMIT:
        faults.append(f"netlist: the testbench stopped at its limit of {BENCH_ERROR_LIMIT} errors")
    for error in errors:
        match = HELD_ERROR.match(error)
        moment = round(float(match.group(1)) * 1000) if match else None
        if moment is not None and any(0 <= moment - fall <= bound_ps for fall, _, _, _ in resets):
            taken.append(error)
        else:
            faults.append(f"netlist: {error}")
    if verdict != "BENCH PASS" and not errors:
        faults.append(f"netlist: {verdict} without an error line")
    return faults, taken


# --------------------------------------------------------------------------
# One testbench run on both sides
# --------------------------------------------------------------------------

def compare_run(words, sources, delays, timeout, bound_ps, folder):
    os.makedirs(folder, exist_ok=True)
    faults = []
    results, traces = {}, {}
    for side in ("rtl", "netlist"):
        status, verdict, errors, trace = run_side(folder, side, sources[side], words, timeout,
                                                  delays if side == "netlist" else None)
        results[side] = (status, verdict, errors)
        try:
            traces[side] = read_trace(trace)
        except CheckError as error:
            faults.append(str(error))
    if len(traces) < 2:
        for side, (status, verdict, _) in results.items():
            faults += bench_faults(side, status, verdict, [], [], bound_ps)[0]
        return faults, None
    header, reference, _ = traces["rtl"]
    _, netlist, netlist_resets = traces["netlist"]
    budgets_ps = [round(1000 * float(word)) for word in header.split()[2:4]]
    budgets_ps = budgets_ps[:1] + budgets_ps[1:] * 4

    # Bench verdicts, the netlist's recorded with the reset checks it took
    summary = {"cycles": (len(reference), len(netlist)), "verdicts": (results["rtl"][1], results["netlist"][1])}
    for side in ("rtl", "netlist"):
        side_faults, taken = bench_faults(side, *results[side], netlist_resets, bound_ps)
        faults += side_faults
        if side == "netlist":
            summary["bench_errors_taken"] = taken

    # Reset assertion within the bound on both sides
    summary["resets"] = {}
    for side in ("rtl", "netlist"):
        resets = traces[side][2]
        side_faults = reset_faults(side, resets, bound_ps)
        faults += side_faults
        worst = [max((settle[position] for _, _, values, settle in resets if values[position] == "0"), default=None)
                 for position in range(len(PORTS))]
        summary["resets"][side] = (len(resets), worst, len(side_faults))

    # Budget samples cycle by cycle, while the bench drives both sides alike.
    # Its APB accesses cross into the core a cycle later or sooner in a run
    # with delays, which can move the rest of a reactive bench in time. The
    # inputs of a line are those sampled at its starting edge, and the bench
    # changes them at the falling edge before, so the cycle ahead of the
    # first line that differs is the first that is not compared. Each port's
    # samples between a core_rst_n fall and its reset value are left out,
    # since the reset bound judges them.
    found = {side: events(cycles) for side, cycles in (("rtl", reference), ("netlist", netlist))}
    parting = next((max(0, index - 1) for index, (left, right) in enumerate(zip(reference, netlist))
                    if left[1] != right[1]), None)
    compared = parting if parting is not None else min(len(reference), len(netlist))
    if parting is None and len(reference) != len(netlist):
        faults.append(f"the RTL trace holds {len(reference)} cycles, the netlist trace {len(netlist)}")
    masks = reset_masks(netlist, netlist_resets, budgets_ps)
    differing = {"reset": [], "bist": [], "other": []}
    for index in range(compared):
        left, right = reference[index][2], netlist[index][2]
        skipped = masks.get(index, set())
        if any(bit != other for position, (bit, other) in enumerate(zip(left, right)) if position not in skipped):
            differing[classify(reference, index, found["rtl"])].append(index)
    summary["differing"] = {cause: len(indices) for cause, indices in differing.items()}
    summary["parting"] = parting
    summary["compared"] = compared
    summary["masked"] = sum(len(positions) for index, positions in masks.items() if index < compared)
    for cause, indices in differing.items():
        for index in indices[:4]:
            time_ps, _, budget, _ = reference[index]
            faults.append(f"cycle {index} at {time_ps / 1000:.3f} ns ({cause}): RTL {port_text(budget)}; "
                          f"netlist {port_text(netlist[index][2])}")

    # Every cycle settled by its budgets over the whole run
    summary["late"] = (len(late_cycles(reference)), len(late_cycles(netlist)))
    for side, cycles in (("RTL", reference), ("netlist", netlist)):
        for index in late_cycles(cycles)[:4]:
            time_ps, _, budget, settled = cycles[index]
            faults.append(f"{side} cycle {index} at {time_ps / 1000:.3f} ns moves after a budget: "
                          f"{port_text(budget)}; settled {port_text(settled)}")

    # Every BIST entry: E lies as many cycles after the sampled request as in
    # the RTL, and the netlist's ports are low at E's budget samples until the
    # request ends. Entries before the parting cycle are also compared with
    # the RTL above.
    requests = [[event for event in found[side] if event[0] == "bist"] for side in ("rtl", "netlist")]
    offsets = [fall_offset(reference, start, release) for _, start, release in requests[0]]
    summary["entries"] = []
    if not requests[0] or len(requests[0]) != len(requests[1]) or None in offsets:
        faults.append(f"{len(requests[0])} BIST requests in the RTL trace and {len(requests[1])} in the "
                      f"netlist trace, or an RTL request without its ports held low")
    else:
        offset = max(offsets)
        for _, start, release in requests[1]:
            entry = start + offset
            if entry >= len(netlist):
                faults.append(f"BIST request at netlist cycle {start}: the trace ends before E")
                continue
            high = [index for index in range(entry, release) if netlist[index][2] != "00000"]
            alone = parting is not None and entry >= parting
            summary["entries"].append((start, entry, netlist[entry][0], "alone" if alone else "with the RTL",
                                       netlist[entry][2], not high))
            if high:
                faults.append(f"BIST request at netlist cycle {start}: cycle {high[0]} has "
                              f"{port_text(netlist[high[0]][2])} at the budgets, where E is cycle {entry}")

    # Timing checks of the cell models around BIST entry and reset assertion,
    # reported and not judged
    violations = os.path.join(folder, "netlist_violations.txt")
    period_ps = netlist[1][0] - netlist[0][0] if len(netlist) > 1 else 0
    summary["violations"] = violation_groups(violations)
    summary["after_entry"] = violations_after(violations, [entry[2] for entry in summary["entries"]], 2 * period_ps)
    summary["after_reset"] = violations_after(violations, [reset[0] for reset in netlist_resets],
                                              bound_ps + period_ps)
    return faults, summary


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def report(summary):
    print(f"  cycles RTL {summary['cycles'][0]}, netlist {summary['cycles'][1]}; testbench "
          f"{summary['verdicts'][0]} and {summary['verdicts'][1]}")
    for error in summary["bench_errors_taken"]:
        print(f"    taken as the bench's reset check: {error}")
    parting = summary["parting"]
    print(f"  edges compared with the RTL: {summary['compared']}"
          + (f", up to cycle {parting}, in which the bench's inputs part" if parting is not None else ", all")
          + f"; {summary['masked']} budget samples left out inside reset windows")
    counts = summary["differing"]
    print(f"  cycles differing at the budgets: {sum(counts.values())} (reset assertion {counts['reset']}, "
          f"BIST entry {counts['bist']}, other {counts['other']})")
    print(f"  cycles whose ports move after a budget sample: RTL {summary['late'][0]}, netlist {summary['late'][1]}")
    for side, (count, worst, failing) in summary["resets"].items():
        reading = ", ".join(f"{name} {'none' if time is None else f'{time / 1000:.3f}'}"
                            for name, time in zip(PORTS, worst))
        print(f"  {side} core_rst_n falls: {count}, {failing} faults; latest reset value (ns) {reading}")
    for start, entry, time_ps, judged, ports, held in summary["entries"]:
        print(f"  BIST request at cycle {start}, E cycle {entry} at {time_ps / 1000:.3f} ns, judged {judged}: "
              f"budget samples {ports}, {'low to the release' if held else 'HIGH'}")
    if summary["violations"] is None:
        print("  timing checks: no report")
        return
    synchronizers, others = summary["violations"]
    print(f"  timing check violations (not judged): {synchronizers} at synchronizer first stages, "
          f"{sum(others.values())} elsewhere on {len(others)} instance checks")
    for (instance, check), count in sorted(others.items(), key=lambda item: -item[1])[:8]:
        print(f"    {count:5d} {check} {instance}")
    if summary["after_entry"]:
        print(f"    within two cycles after E: {violation_text(summary['after_entry'])}")
    if summary["after_reset"]:
        print(f"    within the bound and a cycle after a core_rst_n fall: {violation_text(summary['after_reset'])}")


def main():
    parser = argparse.ArgumentParser(
        description="Testbench runs on the netlists with slow corner delays, the stream handshakes sampled at "
                    "their port budgets against the RTL.",
        epilog="Seen to fail on the release 2.0 netlists and with a reset bound of 5 ns, see run "
               "bistentry-2.")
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
    parser.add_argument("--reset-bound", type=float, default=10.0,
                        help="ns from a core_rst_n fall within which every port must reach its reset value")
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
        faults, summary = compare_run(words, sources, delays, args.timeout, round(1000 * args.reset_bound), folder)
        rows.append((test, summary))
        print(f"{test}: {'FAIL' if faults else 'PASS'}")
        if summary:
            report(summary)
        for fault in faults[:24]:
            print(f"  {fault}")
        if faults:
            failed.append(test)

    with open(summary_path, "w") as handle:
        for test, summary in rows:
            if summary:
                if summary["violations"] is not None:
                    synchronizers, others = summary["violations"]
                    summary["violations"] = [synchronizers, sum(others.values())]
                for key in ("after_entry", "after_reset"):
                    summary[key] = violation_text(summary[key])
            handle.write(f"{test} {'FAIL' if test in failed else 'PASS'} {json.dumps(summary)}\n")
    if failed or args.unaligned:
        fail(f"gatesim bist entry: {', '.join(failed) or 'clock pins left undelayed'}")
    print(f"PASS gatesim bist entry: {', '.join(args.test)} pass on the netlists with delays; the stream "
          f"handshakes equal the RTL's at their budgets in every cycle compared, hold at every BIST entry and reach "
          f"their reset values within {args.reset_bound:g} ns of every core_rst_n fall")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"gatesim bist entry: {error}")
