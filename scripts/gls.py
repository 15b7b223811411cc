#!/usr/bin/env python3
# ==========================================================================
# gls.py
# Delayed netlist runs at both corners, judged
# ==========================================================================

import argparse
import bisect
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, kit_models, template  # noqa: E402
from check_flat_timing import libraries  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MEMBERS = {"slow": "max", "fast": "min"}

# Reference edges lie this far after the bench's edges (ns). In functional
# mode the bench drives at the falling edge and samples the stream at three
# quarters of the core period, so the shift must exceed T/2 less the stream
# input budget (0.225 ns) and stay below 3T/4 less the s_axis_tready budget
# (1.3375 ns). On the APB side it must exceed 20/2 - 9 = 1 ns.
SHIFT = 1.25
TESTER_SHIFT = 10.0
TESTER_PERIOD = 50.0

SRAM_PINS = ("A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")
ENABLE_PINS = ("A_MEN", "A_BIST_MEN")

INPUTS = (("core_rst_n", 1), ("apb_rst_n", 1), ("test_mode", 1), ("mbist_en", 1), ("scan_en", 1), ("scan_in", 20),
          ("s_axis_tvalid", 1), ("s_axis_tdata", 64), ("s_axis_tlast", 1), ("s_axis_tdest", 2),
          ("s_axis_tuser", 14), ("m_axis_tready", 1), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1),
          ("apb_paddr", 12), ("apb_pwdata", 32), ("apb_pstrb", 4))
OUTPUTS = (("s_axis_tready", 1), ("m_axis_tvalid", 1), ("m_axis_tdata", 64), ("m_axis_tlast", 1),
           ("m_axis_tdest", 2), ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1), ("mbist_done", 1),
           ("mbist_fail", 1), ("scan_out", 20))
COMPARED = {"C": ("s_axis_tready", "m_axis_tvalid", "m_axis_tdata", "m_axis_tlast", "m_axis_tdest", "mbist_done",
                  "mbist_fail"),
            "A": ("apb_prdata", "apb_pready", "apb_pslverr")}

# A payload is compared only in the cycles in which the RTL qualifies it
QUALIFIER = {"m_axis_tdata": "m_axis_tvalid", "m_axis_tlast": "m_axis_tvalid", "m_axis_tdest": "m_axis_tvalid",
             "apb_prdata": "apb_pready"}
BENCH_TESTS = ("workload", "one_channel", "idle", "latency", "backpressure", "registers", "resets", "bist",
               "whole_segments", "vectors", "random", "range")


def fields(layout):
    spans, start = {}, 0
    for name, width in layout:
        spans[name] = (start, start + width)
        start += width
    return spans, start


INPUT_SPANS, INPUT_BITS = fields(INPUTS)
OUTPUT_SPANS, OUTPUT_BITS = fields(OUTPUTS)


# --------------------------------------------------------------------------
# Delays of one corner
# --------------------------------------------------------------------------

IOPATH_DOUT = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD) \((posedge|negedge) (\w+)\) \(posedge (A_CLK|A_BIST_CLK)\) "
                   r"\((-?[\d.]+)::(-?[\d.]+)\)\)")


def sram_paths(raw, target, member):
    """Copies the SDF and gives each SRAM's A_BIST_CLK the A_CLK paths to
    A_DOUT. Both clock pins switch in the same step, and of two paths whose
    inputs switch together the simulator takes the shorter, which would be
    the model's 1.0 ns A_BIST_CLK path. Returns the number of paths added,
    the SRAM instances and their windows by master."""
    added = 0
    instances = []
    windows = {}
    cell = None
    with open(raw) as source, open(target, "w") as handle:
        for line in source:
            handle.write(line)
            match = CELLTYPE.match(line)
            if match:
                cell = match.group(1)
                continue
            if cell is None or not cell.startswith("RM_IHPSG13"):
                continue
            match = INSTANCE.match(line)
            if match:
                instances.append((cell, match.group(1)))
                continue
            match = IOPATH_DOUT.match(line)
            if match:
                handle.write(f"{match.group(1)}(IOPATH A_BIST_CLK {match.group(2)} {match.group(3)}\n")
                added += 1
                continue
            match = CHECK.match(line)
            if match and match.group(3) in SRAM_PINS:
                kind, edge, pin = match.group(1).lower(), match.group(2), match.group(3)
                value = float(match.group(6) if member == "max" else match.group(5))
                key = (pin, kind, "rise" if edge == "posedge" else "fall")
                table = windows.setdefault(cell, {})
                table[key] = max(table.get(key, value), value)
    return added, instances, windows


def write_windows(path, windows, corner):
    """Package of the SRAM windows of a corner, by master, pin, check and
    edge. A_BIST_EN has no window in the Liberty and takes the widest
    enable window of its macro."""
    lines = [f"// Generated by scripts/gls.py from the {corner} corner SDF: SRAM setup and hold windows in ns",
             "package gls_sram_windows;", "",
             "    function automatic real limit(string master, string pin, bit setup, bit rise);"]
    for master, table in sorted(windows.items()):
        for kind in ("setup", "hold"):
            for edge in ("rise", "fall"):
                widest = max(table[(pin, kind, side)] for pin in ENABLE_PINS for side in ("rise", "fall"))
                table[("A_BIST_EN", kind, edge)] = widest
        for (pin, kind, edge), value in sorted(table.items()):
            lines.append(f'        if (master == "{master}" && pin == "{pin}" && setup == {int(kind == "setup")} '
                         f'&& rise == {int(edge == "rise")}) return {value:.4f};')
    lines += ['        $display("GLS_SRAM no window for %s %s", master, pin);', "        return 1.0e6;",
              "    endfunction", "", "endpackage"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_read_probe(path, instances, widths, scope):
    """Top that watches each SRAM's A_DOUT from outside the macro."""
    lines = ["// Generated by scripts/gls.py: SRAM read data time at every macro", "module gls_sram_reads;"]
    for index, (master, instance) in enumerate(instances):
        words = [re.sub(r"\\(.)", r"\1", word) for word in re.split(r"(?<!\\)/", instance)]
        reference = scope + "." + ".".join(word if re.fullmatch(r"[A-Za-z_]\w*", word) else f"\\{word} "
                                            for word in words)
        pins = ", ".join(f".{port}({reference}.{pin})" for port, pin in
                         (("clock", "A_CLK"), ("enable", "A_MEN"), ("read", "A_REN"), ("write", "A_WEN"),
                          ("bist", "A_BIST_EN"), ("bist_enable", "A_BIST_MEN"), ("bist_read", "A_BIST_REN"),
                          ("bist_write", "A_BIST_WEN"), ("data", "A_DOUT")))
        lines.append(f'    gls_sram_read #("{reference.replace(chr(92), "").replace(" ", "")}", {widths[master]}) '
                     f"u_read{index} ({pins});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_delays(args, corner, folder):
    os.makedirs(folder, exist_ok=True)
    raw = os.path.join(folder, "raw.sdf")
    sdf = os.path.join(folder, f"urial_eq_{corner}.sdf")
    means = os.path.join(folder, "clock_means.txt")
    for path in (raw, sdf, means):
        if os.path.isfile(path):
            os.remove(path)
    spefs = {"slow": (args.top_slow_spef, args.channel_slow_spef), "fast": (args.top_fast_spef,
                                                                          args.channel_fast_spef)}[corner]
    environment = dict(os.environ, FLAT_LIBS=" ".join(libraries(corner)), FLAT_SDC=args.sdc,
                       FLAT_TOP_NETLIST=args.top, FLAT_CHANNEL_NETLIST=args.channel,
                       FLAT_TOP_SPEF=spefs[0], FLAT_CHANNEL_SPEF=spefs[1], FLAT_SDF=raw, FLAT_CLOCK_MEANS=means)
    log = os.path.join(folder, "sdf.log")
    command = shlex.split(args.router) + ["-log", log, os.path.join(HERE, "flat_sdf.tcl")]
    subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if not os.path.isfile(raw) or not os.path.isfile(means):
        raise CheckError(f"{corner}: no SDF or clock means written, see {log}")
    added, instances, windows = sram_paths(raw, sdf, MEMBERS[corner])
    os.remove(raw)
    if len(instances) != 14 or len(windows) != 3:
        raise CheckError(f"{corner}: {len(instances)} SRAMs of {len(windows)} masters in the SDF, expected 14 of 3")
    missing = [(master, pin) for master, table in windows.items() for pin in SRAM_PINS
               if any((pin, kind, edge) not in table for kind in ("setup", "hold") for edge in ("rise", "fall"))]
    if missing:
        raise CheckError(f"{corner}: no SDF window for {missing[0][1]} of {missing[0][0]}")
    package = os.path.join(folder, "gls_sram_windows.sv")
    write_windows(package, windows, corner)
    reads = os.path.join(folder, "gls_sram_reads.sv")
    write_read_probe(reads, instances, {master: int(master.split("x")[1].split("_")[0]) for master in windows},
                     "urial_eq_tb.dut.u_netlist")
    arrivals = {}
    for line in open(means):
        words = line.split()
        arrivals[words[0]] = float(words[3] if corner == "slow" else words[2])
    for clock in ("core_clk", "apb_clk"):
        if clock not in arrivals:
            raise CheckError(f"{corner}: no mean arrival of {clock} in {means}")
    return {"sdf": sdf, "arrivals": arrivals, "bist_paths": added, "srams": len(instances), "package": package,
            "reads": reads,
            "windows": {master: {" ".join(key): value for key, value in table.items()}
                        for master, table in windows.items()}}


def stored_delays(args, corner, folder):
    """The delays of a corner as an earlier set wrote them."""
    means = os.path.join(folder, "clock_means.txt")
    sdf = os.path.join(folder, f"urial_eq_{corner}.sdf")
    if not os.path.isfile(means) or not os.path.isfile(sdf):
        raise CheckError(f"{corner}: no SDF or clock means in {folder} to judge again")
    arrivals = {}
    for line in open(means):
        words = line.split()
        arrivals[words[0]] = float(words[3] if corner == "slow" else words[2])
    added = sum(1 for line in open(sdf) if "(IOPATH A_BIST_CLK A_DOUT" in line)
    return {"sdf": sdf, "arrivals": arrivals, "bist_paths": added, "srams": 14,
            "package": os.path.join(folder, "gls_sram_windows.sv"), "reads": os.path.join(folder, "gls_sram_reads.sv")}


# The tester runs both clocks as one, and scan_en is timed against both. The
# bench's APB lag is taken off the APB pin's test-mode delay, so that the
# scan_en window opened at the core edge never covers the APB registers' edge.
def clock_words(arrivals, period, apb_period, tester_period, tester_shift, apb_lag=0.0):
    core = (SHIFT - arrivals["core_clk"]) % period
    apb = (SHIFT - arrivals["apb_clk"]) % apb_period
    core_test = (tester_shift - arrivals["core_clk"]) % tester_period
    apb_test = (tester_shift - apb_lag - arrivals["apb_clk"]) % tester_period
    return [f"+core_clock_delay_ns={core:.4f}", f"+apb_clock_delay_ns={apb:.4f}",
            f"+core_test_delay_ns={core_test:.4f}", f"+apb_test_delay_ns={apb_test:.4f}",
            f"+core_arrival_ns={arrivals['core_clk']:.4f}", f"+apb_arrival_ns={arrivals['apb_clk']:.4f}",
            f"+tester_period_ns={tester_period:g}"]


SYNC_FLOP = re.compile(r"\\((?:u_\w+\.)*u_\w+_sync)\.(first|second)_stage(\$_DFF_\w+_) ")


def write_sync_traces(top, folder):
    """Two modules, for the RTL and the netlist, that log each change of
    every synchronizer stage. Returns their paths and the stages."""
    stages = sorted({(match.group(1), match.group(2), match.group(3)) for match in
                     SYNC_FLOP.finditer(open(top).read())})
    if not stages:
        raise CheckError(f"no synchronizer stage found in {top}")
    paths = {}
    for side in ("rtl", "netlist"):
        lines = [f"// Generated by scripts/gls.py from {top}: changes of every synchronizer stage",
                 "`timescale 1ns / 1ps", "module gls_sync_trace;", "    int handle = 0;", "    string path;",
                 '    initial if ($value$plusargs("gls_sync_trace=%s", path)) handle = $fopen(path, "w");']
        for unit, stage, suffix in stages:
            if side == "rtl":
                reference = f"urial_eq_tb.dut.{unit}.{stage}_stage"
            else:
                reference = f"urial_eq_tb.dut.u_netlist.\\{unit}.{stage}_stage{suffix} .Q"
            lines.append(f'    always @({reference}) if (handle != 0) $fdisplay(handle, "%0d {unit}.{stage} %b", '
                         f"longint'($realtime * 1000.0), {reference});")
        lines.append("endmodule")
        paths[side] = os.path.join(folder, f"gls_sync_trace_{side}.sv")
        with open(paths[side], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return paths, [f"{unit}.{stage}" for unit, stage, _ in stages]


def read_sync_trace(path):
    changes = {}
    if not os.path.isfile(path):
        raise CheckError(f"synchronizer trace {path} was not written")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            raise CheckError(f"synchronizer trace {path} line {number} not understood")
        changes.setdefault(words[1], []).append((int(words[0]), words[2]))
    return changes


def bench_cycle(lines, clock, time_ps):
    """Bench edge of the last reference line at or before a time."""
    times = [line[0] for line in lines[clock]]
    index = bisect.bisect_right(times, time_ps) - 1
    return lines[clock][index][3] if index >= 0 else None


def moved_synchronizer(reference, netlist, rtl_sync, net_sync, before_ps):
    """Synchronizer stage whose change last before a time fell at another
    bench edge in the netlist run than in the RTL run. Only the edges are
    compared, not the values, since synthesis may keep a stage inverted.
    Changes before both resets are first released, and changes to an
    unknown value, are left out."""
    found = None
    start = next((line[3] for line in reference["C"] if port(line[1], INPUT_SPANS, "core_rst_n") == "1"
                  and port(line[1], INPUT_SPANS, "apb_rst_n") == "1"), None)
    if start is None:
        return None
    for name in sorted(set(rtl_sync) | set(net_sync)):
        clock = "A" if any(word in name for word in ("u_ack_sync", "u_busy_sync", "u_active_sync",
                                                      "u_apb_reset_sync")) else "C"
        left = [bench_cycle(reference, clock, time) for time, value in rtl_sync.get(name, [])
                if time <= before_ps and value in ("0", "1")]
        right = [bench_cycle(netlist, clock, time) for time, value in net_sync.get(name, []) if value in ("0", "1")]
        left = [cycle for cycle in left if cycle is not None and cycle >= start]
        right = [cycle for cycle in right if cycle is not None and cycle >= start]
        for index, cycle in enumerate(left):
            if index >= len(right) or right[index] != cycle:
                other = right[index] if index < len(right) else None
                if found is None or cycle > found[1]:
                    found = (name, cycle, other)
    return found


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
# Simulator runs
# --------------------------------------------------------------------------

def run_simulation(folder, name, sources, tops, words, timeout, delays=None, xgen=True, zero_delay=False):
    """Runs one simulation, returns (exit status or None on time-out, log
    text, seconds)."""
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"source {path} is missing")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    options = []
    if delays:
        sdf, member, scope, violations = delays
        options.append(template("GLS_SIM_DELAYS").format(member=member, scope=scope, file=os.path.abspath(sdf),
                                                         violations=os.path.abspath(violations)))
        if xgen:
            options.append(template("GLS_SIM_XGEN"))
    elif zero_delay:
        options.append(template("CHECK_SIM_NETLIST"))
    options += words
    tops_text = " ".join(template("CHECK_SIM_TOP").format(top=top) for top in tops)
    command = template("GLS_SIM_RUN").format(files=file_list, tops=tops_text, args=" ".join(options))
    log = os.path.join(folder, f"{name}.log")
    with open(os.path.join(folder, f"{name}.cmd"), "w") as handle:
        handle.write(command + "\n")
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, open(log, errors="replace").read(), time.monotonic() - started


# --------------------------------------------------------------------------
# Reports of a run
# --------------------------------------------------------------------------

def read_monitor(path):
    """Breaches and notes of the port monitors."""
    if not os.path.isfile(path):
        raise CheckError(f"monitor report {path} was not written")
    result = {"breaches": [], "late": {}, "widened": [], "unknown": {}, "entries": [], "core_falls": [], "end": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("stability", "hold", "unknown", "clock"):
            result["breaches"].append(line.strip())
        elif kind == "late":
            result["late"][words[1]] = (int(words[2]), int(words[4]))
        elif kind == "unknown-count":
            result["unknown"][words[1]] = int(words[2])
        elif kind == "entry":
            result["entries"].append(int(words[1]))
        elif kind == "fall" and len(words) == 3 and words[2].isdigit():
            if words[1] == "core":
                result["core_falls"].append(int(words[2]))
        elif kind == "widened":
            result["widened"].append(line.strip())
        elif kind == "end":
            result["end"] = (int(words[1]), int(words[3]))
        elif kind not in ("settings", "resets"):
            raise CheckError(f"{path} line {number} not understood")
    if result["end"] is None:
        raise CheckError(f"monitor report {path} has no end line")
    return result


SRAM_LINE = re.compile(r"^sram (\d+) (\S+(?: \S+)*?) (A_\w+) (setup|hold|unknown) (rise|fall) window (-?\d+) "
                       r"margin (-?\d+)$")
DOUT_LINE = re.compile(r"^dout (\d+) (\S+) read (\d+) ps$")
CHECKER_LINE = re.compile(r"^checker (.+)$")
MARGIN_LINE = re.compile(r"^margin (\S+) (A_\w+) setup (-?\d+) hold (-?\d+)$")


def read_sram(path):
    if not os.path.isfile(path):
        raise CheckError(f"SRAM pin report {path} was not written")
    result = {"breaches": [], "dout": [], "checkers": 0, "margins": []}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if SRAM_LINE.match(line):
            result["breaches"].append(line)
        elif DOUT_LINE.match(line):
            match = DOUT_LINE.match(line)
            result["dout"].append((match.group(2), int(match.group(3))))
        elif CHECKER_LINE.match(line):
            result["checkers"] += 1
        elif MARGIN_LINE.match(line):
            match = MARGIN_LINE.match(line)
            result["margins"].append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
        else:
            raise CheckError(f"{path} line {number} not understood")
    if result["checkers"] != 14:
        raise CheckError(f"{path}: {result['checkers']} SRAM checkers reported, expected 14")
    return result


def read_violations(path):
    """Rows of the simulator's timing check report by (instance, check)."""
    if not os.path.isfile(path):
        raise CheckError(f"timing check report {path} was not written")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    header = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
    if not rows or rows[0] != header:
        raise CheckError(f"timing check report {path} has no header")
    groups = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header) or not row[0].isdigit():
            raise CheckError(f"timing check report {path} line {number} not understood")
        key = (row[1], row[3])
        groups[key] = groups.get(key, 0) + 1
    return len(rows) - 1, groups


# --------------------------------------------------------------------------
# Port traces
# --------------------------------------------------------------------------

def read_trace(path):
    """Lines of each clock as (time ps, inputs, outputs, bench edge ps)."""
    if not os.path.isfile(path):
        raise CheckError(f"port trace {path} was not written")
    lines = {"C": [], "A": []}
    end = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("# end "):
            end = int(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        words = line.split()
        if (len(words) != 5 or words[1] not in lines or len(words[3]) != INPUT_BITS
                or len(words[4]) != OUTPUT_BITS):
            raise CheckError(f"port trace {path} line {number} not understood")
        lines[words[1]].append((int(words[0]), words[3], words[4], int(words[2])))
    if end is None:
        raise CheckError(f"port trace {path} has no end line")
    return lines


def port(value, spans, name):
    start, stop = spans[name]
    return value[start:stop]


def transfers(lines):
    """Output stream transfers (tdest, tlast, tdata) and accepted input
    beats (tdest, tlast, tdata, tuser), in order."""
    outputs, inputs = [], []
    for _, values, results, _ in lines["C"]:
        if port(values, INPUT_SPANS, "core_rst_n") != "1":
            continue
        if port(results, OUTPUT_SPANS, "m_axis_tvalid") == "1" and port(values, INPUT_SPANS, "m_axis_tready") == "1":
            outputs.append(tuple(port(results, OUTPUT_SPANS, name) for name in
                                 ("m_axis_tdest", "m_axis_tlast", "m_axis_tdata")))
        if port(values, INPUT_SPANS, "s_axis_tvalid") == "1" and port(results, OUTPUT_SPANS, "s_axis_tready") == "1":
            inputs.append(tuple(port(values, INPUT_SPANS, name) for name in
                                ("s_axis_tdest", "s_axis_tlast", "s_axis_tdata", "s_axis_tuser")))
    return outputs, inputs


def crossing_windows(lines, apb_period_ps, core_period_ps):
    """Spans of time in which a synchronizer carries an event into the
    other domain: each core register access from its setup phase to two
    APB cycles after its ready, each change of mbist_en, and each reset
    release, with what crossed."""
    spans = []
    setup = None
    for time_ps, values, results, _ in lines["A"]:
        select = port(values, INPUT_SPANS, "apb_psel")
        enable = port(values, INPUT_SPANS, "apb_penable")
        if select == "1" and enable == "0" and setup is None:
            text = port(values, INPUT_SPANS, "apb_paddr")
            address = int(text, 2) if set(text) <= {"0", "1"} else -1
            write = port(values, INPUT_SPANS, "apb_pwrite") == "1"
            setup = (time_ps, address, write)
        elif setup is not None and (port(results, OUTPUT_SPANS, "apb_pready") == "1" or select != "1"):
            start, address, write = setup
            spans.append((start, time_ps + 2 * apb_period_ps,
                          f"APB {'write' if write else 'read'} of {address & 0xfff:03x} (u_regs.u_req_sync on core_clk, "
                          f"u_regs.u_ack_sync on apb_clk)"))
            setup = None
    previous = None
    for time_ps, values, _, _ in lines["C"]:
        now = (port(values, INPUT_SPANS, "mbist_en"), port(values, INPUT_SPANS, "core_rst_n"))
        if previous is not None and now[0] != previous[0]:
            spans.append((time_ps - core_period_ps, time_ps + 4 * core_period_ps, "mbist_en (u_mbist_sync)"))
        if previous is not None and now[1] == "1" and previous[1] != "1":
            spans.append((time_ps - core_period_ps, time_ps + 4 * core_period_ps,
                          "core_rst_n release (u_core_reset_sync, u_func_reset_sync)"))
        previous = now
    previous = None
    for time_ps, values, _, _ in lines["A"]:
        now = port(values, INPUT_SPANS, "apb_rst_n")
        if previous is not None and now == "1" and previous != "1":
            spans.append((time_ps - apb_period_ps, time_ps + 4 * apb_period_ps,
                          "apb_rst_n release (u_apb_reset_sync)"))
        previous = now
    return spans


DOMAIN_INPUTS = {"C": ("core_rst_n", "test_mode", "mbist_en", "scan_en", "s_axis_tvalid", "s_axis_tdata",
                       "s_axis_tlast", "s_axis_tdest", "s_axis_tuser", "m_axis_tready"),
                 "A": ("apb_rst_n", "test_mode", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
                       "apb_pwdata", "apb_pstrb")}
DOMAIN_RESET = {"C": "core_rst_n", "A": "apb_rst_n"}


def aligned(reference, netlist, clock):
    """Pairs of lines of both runs that stand for the same bench edge."""
    index = {line[3]: number for number, line in enumerate(reference[clock])}
    pairs = []
    for line in netlist[clock]:
        if line[3] in index:
            pairs.append((index[line[3]], reference[clock][index[line[3]]], line))
    return pairs


def compare_traces(reference, netlist, apb_period_ps, core_period_ps):
    """Cycle for cycle comparison of the lines that stand for the same bench
    edge, up to the parting cycle, where the bench's inputs of a domain
    first differ. An output that differs before it inside a crossing window
    starts a divergence there, which is recorded with its cause; any other
    difference is a mismatch. Lines at which the domain's reset is low, or
    was low at the line before, are left to the reset checks."""
    result = {"parting": None, "compared": {}, "mismatches": [], "divergence": None}
    pairs = {clock: aligned(reference, netlist, clock) for clock in ("C", "A")}
    parting = None
    for clock, rows in pairs.items():
        names = DOMAIN_INPUTS[clock]
        for index, left, right in rows:
            if any(port(left[1], INPUT_SPANS, name) != port(right[1], INPUT_SPANS, name) for name in names):
                if parting is None or left[0] < parting[0]:
                    parting = (left[0], clock, index)
                break
    result["parting"] = parting
    windows = crossing_windows(reference, apb_period_ps, core_period_ps)
    first = None
    for clock, rows in pairs.items():
        period = core_period_ps if clock == "C" else apb_period_ps
        limit = parting[0] - period if parting else None
        compared, held = 0, True
        for index, left, right in rows:
            if limit is not None and left[0] >= limit:
                break
            in_reset = port(left[1], INPUT_SPANS, DOMAIN_RESET[clock]) != "1"
            if in_reset or held:
                held = in_reset
                continue
            compared += 1
            differing = [name for name in COMPARED[clock]
                         if port(left[2], OUTPUT_SPANS, name) != port(right[2], OUTPUT_SPANS, name)
                         and (name not in QUALIFIER or port(left[2], OUTPUT_SPANS, QUALIFIER[name]) == "1")]
            if differing and (first is None or left[0] < first[0]):
                first = (left[0], clock, index, differing)
                break
        result["compared"][clock] = compared
        result.setdefault("aligned", {})[clock] = (len(rows), len(reference[clock]), len(netlist[clock]))
    if first is not None:
        time_ps, clock, index, differing = first
        cause = next((text for start, stop, text in windows if start <= time_ps <= stop), None)
        if cause:
            result["divergence"] = {"time_ps": time_ps, "clock": clock, "cycle": index, "ports": differing,
                                    "cause": cause}
        else:
            result["mismatches"].append(f"{'core' if clock == 'C' else 'APB'} cycle {index} at {time_ps / 1000:.3f} ns:"
                                        f" {', '.join(differing)} differ from the RTL outside any crossing")
    if parting is not None:
        cause = next((text for start, stop, text in windows if start <= parting[0] <= stop), "none found")
        result["parting_cause"] = cause
    return result


def flag_changes(lines):
    """Values that the BIST flags take in turn after the first reset
    release, without their times."""
    changes, last, started = [], None, False
    for _, values, results, _ in lines["C"]:
        started = started or port(values, INPUT_SPANS, "core_rst_n") == "1"
        flags = port(results, OUTPUT_SPANS, "mbist_done") + port(results, OUTPUT_SPANS, "mbist_fail")
        if started and flags != last:
            changes.append(flags)
            last = flags
    return changes


def order_check(reference, netlist, parting_ps):
    """Per channel, the output transfers of both runs as sequences. Where the
    accepted input beats of a channel are equal in both runs, so must the
    output transfers be; where they differ the bench's stimulus differs
    and the channel is listed as not judged."""
    outputs = {}
    inputs = {}
    for side, lines in (("rtl", reference), ("netlist", netlist)):
        out_list, in_list = transfers(lines)
        for beat in out_list:
            outputs.setdefault((side, beat[0]), []).append(beat)
        for beat in in_list:
            inputs.setdefault((side, beat[0]), []).append(beat)
    result = {"channels": {}, "faults": []}
    for channel in ("00", "01", "10", "11"):
        rtl_out, net_out = outputs.get(("rtl", channel), []), outputs.get(("netlist", channel), [])
        rtl_in, net_in = inputs.get(("rtl", channel), []), inputs.get(("netlist", channel), [])
        equal = next((index for index, (left, right) in enumerate(zip(rtl_out, net_out)) if left != right),
                     min(len(rtl_out), len(net_out)))
        judged = rtl_in == net_in
        result["channels"][int(channel, 2)] = {"out": (len(rtl_out), len(net_out)), "in": (len(rtl_in), len(net_in)),
                                               "equal_prefix": equal, "judged": judged}
        if judged and (equal != len(rtl_out) or len(rtl_out) != len(net_out)):
            result["faults"].append(f"channel {int(channel, 2)}: {len(net_out)} output transfers against "
                                    f"{len(rtl_out)} in the RTL, equal for the first {equal}, with equal input beats")
    return result


# --------------------------------------------------------------------------
# Crossing list and its generated modules
# --------------------------------------------------------------------------

def classifier_files(args, folder, scope):
    """Crossing list, notifier forces and stage probes for one bench top.
    Returns them, or the reason why they could not be made."""
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(args.classifier):
        return None, f"the classifier {args.classifier} is missing"
    listing = os.path.join(folder, "crossings.txt")
    forces = os.path.join(folder, "gls_crossing_forces.sv")
    probes = os.path.join(folder, "gls_probes.sv")
    steps = [["crossings", "--toml", args.crossing_config, "--top", args.top, "--channel", args.channel,
              "--out", listing],
             ["forces", "--list", args.crossings or listing, "--scope", scope, "--out", forces],
             ["probes", "--list", args.crossings or listing, "--scope", scope, "--out", probes]]
    for step in steps:
        done = subprocess.run([sys.executable, args.classifier] + step, capture_output=True, text=True)
        if done.returncode != 0:
            return None, f"classifier {step[0]} failed: {(done.stdout + done.stderr).strip().splitlines()[-1:]}"
    for path in (args.clear_log_module, args.sync_log_module):
        if not os.path.isfile(path):
            return None, f"the log module {path} is missing"
    unbound = os.path.join(folder, "gls_clear_log_unbound.sv")
    lines = open(args.clear_log_module).read().splitlines()
    kept = [line for line in lines if not BIND.match(line)]
    if len(kept) == len(lines):
        return None, f"{args.clear_log_module} binds no probe"
    with open(unbound, "w") as handle:
        handle.write(f"// Generated by scripts/gls.py: {args.clear_log_module} without its binds\n")
        handle.write("\n".join(kept) + "\n")
    return {"list": args.crossings or listing, "forces": forces, "probes": probes, "unbound": unbound}, None


BIND = re.compile(r"^\s*bind\s")
CLEARED_CELL = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dlhrq?|dllrq?)_\d+$")


def watch_reference(instance, scope):
    """Hierarchical name of a flop that the timing check report names with
    dots throughout, as the netlists spell it."""
    rest = instance[len(scope) + 1:]
    match = re.match(r"(u_chan\d)\.(.+)$", rest)
    parts = [match.group(1), match.group(2)] if match else [rest]
    words = [part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts]
    return scope + "." + ".".join(words)


def write_watch(path, rows, scope):
    """Top that logs the clear and preset pins of the flops named by the
    rows, through the clear log's level probe."""
    lines = ["// Generated by scripts/gls.py: clear pins of the flops that the first pass named",
             "`timescale 1ps/1ps", "module gls_clear_watch;"]
    seen = set()
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        if not instance.startswith(scope + ".") or instance in seen:
            continue
        seen.add(instance)
        reference = watch_reference(instance, scope)
        for pin in ("RESET_B", "SET_B"):
            if pin == "SET_B" and "sdfbbp" not in cell:
                continue
            lines.append(f'    gls_level_probe #(.PATH("{instance}"), .PIN("{pin}")) u_watch{len(lines)} '
                         f"(.value({reference}.{pin}));")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(seen)


def monitor_events(monitor):
    """BIST entries and core reset falls, after which listed checks count as
    contained."""
    return ([("bist_entry", time_ps) for time_ps in monitor["entries"]]
            + [("core_reset", time_ps) for time_ps in monitor["core_falls"]])


def read_contained(path):
    """Instances of the contained list by event, as the simulator names them."""
    entries = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise CheckError(f"{path} line {number} not understood")
        entries.setdefault(words[0], set()).add(words[1])
    return entries


def contained_breach(line, contained, events, period_ps):
    """An SRAM pin breach at a listed SRAM inside its event's span. Every
    SRAM breach is a design case, and one that the contained list names
    stands as a listed weakness."""
    match = SRAM_LINE.match(line)
    if not match:
        return False
    time_ps, instance = int(match.group(1)), match.group(2)
    for name, event in events:
        span = 2 * period_ps + (10000 if name == "core_reset" else 0)
        if instance in contained.get(name, ()) and event <= time_ps <= event + span:
            return True
    return False


def classify(args, classes, folder, violations, events_ps, period_ps, scope):
    out = os.path.join(folder, "classes.json")
    if os.path.isfile(out):
        os.remove(out)
    command = [sys.executable, args.classifier, "classify", "--report", violations,
               "--clear-log", os.path.join(folder, "clear.log"), "--sync-log", os.path.join(folder, "sync.log"),
               "--crossings", classes["list"], "--contained", args.contained_list, "--period-ps", str(period_ps),
               "--scope", scope, "--out", out]
    for name, time_ps in events_ps:
        command += ["--event", f"{name}={time_ps}"]
    done = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "classes.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode not in (0, 1) or not os.path.isfile(out):
        return None, f"classifier stopped (exit {done.returncode}), see {folder}/classes.log"
    return json.load(open(out)), None


# --------------------------------------------------------------------------
# One bench run at one corner
# --------------------------------------------------------------------------

def bench_apb_lag(text):
    """The lag of the main bench's APB clock behind its core clock (ns)."""
    match = re.search(r"\bAPB_CLOCK_LAG\s*=\s*([0-9]+(?:\.[0-9]*)?)\s*;", text)
    if not match:
        raise CheckError("the bench declares no APB_CLOCK_LAG, so its APB edges cannot be put on the tester's")
    return float(match.group(1))


def bench_words(args, test):
    words = [f"+test={test}", f"+period_ns={args.period:g}", f"+test_mode_period_ns={TESTER_PERIOD:g}"]
    return words + [f"+seed={args.seed}"] if args.seed is not None else words


def rtl_run(args, test, folder, sync_traces):
    design = json.load(open(args.design))
    sources = kit_models() + design["files"] + [args.bench, os.path.join(args.tests, "gls_port_trace.sv"),
                                                os.path.join(args.tests, "gls_rtl_trace.sv"), sync_traces["rtl"]]
    trace = os.path.join(folder, "rtl.trace")
    sync = os.path.join(folder, "rtl.sync")
    for path in (trace, sync):
        if os.path.isfile(path):
            os.remove(path)
    status, text, seconds = run_simulation(folder, "rtl", sources, ["urial_eq_tb", "gls_sync_trace"],
                                           bench_words(args, test) + [f"+gls_trace={os.path.abspath(trace)}",
                                                                      f"+gls_sync_trace={os.path.abspath(sync)}"],
                                           args.timeout)
    return {"status": status, "verdict": bench_verdict(text), "seconds": seconds, "trace": trace, "sync": sync,
            "errors": [line for line in text.splitlines() if line.startswith("ERROR ")]}


def netlist_run(args, corner, delays, classes, test, folder, netlist_top, tester_period, apb_lag, sync_traces,
                watch=None):
    scope = "urial_eq_tb.dut.u_netlist"
    files = {name: os.path.join(folder, name) for name in ("gls_report.txt", "sram.txt", "netlist.trace",
                                                           "tchk.txt", "clear.log", "sync.log", "netlist.sync")}
    for path in files.values():
        if os.path.isfile(path):
            os.remove(path)
    sources = kit_models() + [args.channel, netlist_top, delays["package"],
                              os.path.join(args.tests, "gls_sram_check.sv"),
                              os.path.join(args.tests, "gls_port_trace.sv"),
                              os.path.join(args.tests, "delayed_top.sv")]
    sources += [delays["reads"], sync_traces["netlist"]]
    tops = ["urial_eq_tb", "gls_sram_reads", "gls_sync_trace"]
    if classes:
        sources += [classes["unbound"], args.sync_log_module, classes["forces"], classes["probes"]]
        tops += ["gls_crossing_forces", "gls_probes"]
        if watch:
            sources.append(watch)
            tops.append("gls_clear_watch")
    sources.append(args.bench)
    words = bench_words(args, test) + clock_words(delays["arrivals"], args.period, args.apb_period, tester_period,
                                                  TESTER_SHIFT if tester_period != args.period else SHIFT, apb_lag)
    words += [f"+gls_report={os.path.abspath(files['gls_report.txt'])}",
              f"+sram_check={os.path.abspath(files['sram.txt'])}",
              f"+gls_trace={os.path.abspath(files['netlist.trace'])}",
              f"+gls_sync_trace={os.path.abspath(files['netlist.sync'])}",
              f"+clear_log={os.path.abspath(files['clear.log'])}",
              f"+sync_log={os.path.abspath(files['sync.log'])}"]
    if args.widen:
        words.append(f"+gls_widen={args.widen}")
    status, text, seconds = run_simulation(folder, "netlist", sources, tops, words, args.timeout,
                                           (delays["sdf"], MEMBERS[corner], scope, files["tchk.txt"]),
                                           xgen=classes is not None)
    return {"status": status, "verdict": bench_verdict(text), "seconds": seconds, "files": files, "scope": scope,
            "errors": [line for line in text.splitlines() if line.startswith("ERROR ")],
            "sdf_line": next((line for line in text.splitlines() if line.startswith("[sdf]")), None)}


SDF_CELLS = re.compile(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)")


def annotated(line):
    """Every cell of the SDF matched, no parse error and no wire left
    unresolved."""
    if line is None:
        return False
    match = SDF_CELLS.search(line)
    return (match is not None and match.group(1) == match.group(2) and match.group(3) == "0"
            and match.group(4) == "0" and "parse errors 0" in line and " 0 unresolved" in line)


def classed_run(args, classes, folder, launch):
    """Runs launch(watch) once, classes its timing checks, and where rows
    fall outside their classes runs it again with the clear pins of the
    flops they name logged. Watching every flop's clear pin made the runs
    four to seven times slower, so only the second pass logs any, and only
    those. Both passes are the same simulation, so their reports must be
    equal."""
    run = launch(None)
    run["passes"] = 1
    if classes is None or run["status"] is None:
        return run
    try:
        read_violations(run["files"]["tchk.txt"])
    except CheckError:
        return run
    monitor_entries = []
    try:
        monitor_entries = monitor_events(read_monitor(run["files"]["gls_report.txt"]))
    except CheckError:
        pass
    result, problem = classify(args, classes, folder, run["files"]["tchk.txt"], monitor_entries,
                               round(1000 * args.period), run["scope"])
    run["classes"], run["classes_problem"] = result, problem
    if problem or not result["outside"]:
        return run
    cleared = [row for row in result["outside"] if CLEARED_CELL.match(row["cell"])
               and row["check"] in ("$setup", "$hold", "$setuphold")]
    if not cleared:
        return run
    first = open(run["files"]["tchk.txt"]).read()
    watch = os.path.join(folder, "gls_clear_watch.sv")
    write_watch(watch, cleared, run["scope"])
    second = launch(watch)
    second["passes"] = 2
    if second["status"] is None:
        return second
    try:
        same = open(second["files"]["tchk.txt"]).read() == first
    except OSError:
        same = False
    if not same:
        second["classes_problem"] = "the second pass's timing check report differs from the first's"
        return second
    result, problem = classify(args, classes, folder, second["files"]["tchk.txt"], monitor_entries,
                               round(1000 * args.period), second["scope"])
    second["classes"], second["classes_problem"] = result, problem
    return second


def judge_reports(args, run, classes, classes_note, folder):
    """Port monitors, SRAM pins and classed timing checks of a run."""
    faults, summary = [], {}
    # Port budgets
    try:
        monitor = read_monitor(run["files"]["gls_report.txt"])
        summary["breaches"] = len(monitor["breaches"])
        summary["late_inputs"] = monitor["late"]
        summary["entries"] = monitor["entries"]
        faults += [f"port: {line}" for line in monitor["breaches"][:12]]
        if len(monitor["breaches"]) > 12:
            faults.append(f"port: {len(monitor['breaches']) - 12} more breaches")
    except CheckError as error:
        faults.append(str(error))
        monitor = None

    # SRAM pins
    try:
        sram = read_sram(run["files"]["sram.txt"])
        events = monitor_events(monitor) if monitor else []
        contained = read_contained(args.contained_list)
        held = [line for line in sram["breaches"]
                if contained_breach(line, contained, events, round(1000 * args.period))]
        sram["breaches"] = [line for line in sram["breaches"] if line not in held]
        summary["sram_contained"] = len(held)
        summary["sram_breaches"] = len(sram["breaches"])
        summary["dout"] = sram["dout"]
        known = [item for item in sram["margins"] if abs(item[2]) < 10 ** 8 and abs(item[3]) < 10 ** 8]
        if known:
            setup = min(known, key=lambda item: item[2])
            hold = min(known, key=lambda item: item[3])
            summary["sram_margins"] = {"setup": setup, "hold": hold}
        faults += [f"SRAM: {line}" for line in sram["breaches"][:12]]
        if len(sram["breaches"]) > 12:
            faults.append(f"SRAM: {len(sram['breaches']) - 12} more breaches")
    except CheckError as error:
        faults.append(str(error))

    # Timing checks and their classes
    try:
        count, groups = read_violations(run["files"]["tchk.txt"])
        summary["violations"] = count
        summary["violation_groups"] = [[instance, check, number] for (instance, check), number in
                                       sorted(groups.items(), key=lambda item: -item[1])[:40]]
    except CheckError as error:
        faults.append(str(error))
        count = None
    summary["passes"] = run.get("passes")
    if classes is None:
        faults.append(f"violations not classed: {classes_note}")
    elif count is not None:
        result, problem = run.get("classes"), run.get("classes_problem")
        if result is None and problem is None:
            problem = "the violations were not classed"
        if problem:
            faults.append(problem)
        else:
            summary["classes"] = result["totals"]
            summary["class_counts"] = result["counts"]
            summary["suggested"] = result["suggested"]
            for row in result["outside"][:12]:
                faults.append(f"class: {row['t']} {row['instance']} {row['check']} outside its class "
                              f"({row['suggest']})")
            if len(result["outside"]) > 12:
                faults.append(f"class: {len(result['outside']) - 12} more rows outside their classes")

    return faults, summary


def judge_bench(args, corner, test, rtl, run, classes, classes_note, folder):
    """Faults and figures of one bench run at one corner."""
    faults, summary = [], {"test": test, "corner": corner, "seconds": round(run["seconds"])}
    summary["verdicts"] = {"rtl": rtl["verdict"], "netlist": run["verdict"]}
    if run["status"] is None:
        faults.append(f"the netlist run did not end within {args.timeout} s")
    if run["verdict"] is None:
        faults.append(f"the netlist run stopped early, without a bench verdict (exit {run['status']})")
    elif run["verdict"] != "BENCH PASS":
        faults.append(f"netlist bench verdict {run['verdict']}")
        faults += [f"  {error}" for error in run["errors"][:6]]
    if rtl["verdict"] != "BENCH PASS":
        faults.append(f"RTL bench verdict {rtl['verdict']} (exit {rtl['status']})")
    if not annotated(run["sdf_line"]):
        faults.append(f"SDF not annotated in full: {run['sdf_line']}")

    checked_faults, checked = judge_reports(args, run, classes, classes_note, folder)
    summary.update(checked)
    faults += checked_faults

    # Comparison with the RTL
    try:
        reference, netlist = read_trace(rtl["trace"]), read_trace(run["files"]["netlist.trace"])
        comparison = compare_traces(reference, netlist, round(1000 * args.apb_period), round(1000 * args.period))
        summary["parting"] = comparison["parting"]
        summary["parting_cause"] = comparison.get("parting_cause")
        summary["compared"] = comparison["compared"]
        summary["divergence"] = comparison["divergence"]
        rtl_sync, net_sync = read_sync_trace(rtl["sync"]), read_sync_trace(run["files"]["netlist.sync"])
        for key, item in (("divergence", comparison["divergence"]),
                          ("parting", {"time_ps": comparison["parting"][0]} if comparison["parting"] else None)):
            if item:
                moved = moved_synchronizer(reference, netlist, rtl_sync, net_sync, item["time_ps"])
                summary[f"{key}_synchronizer"] = (
                    f"{moved[0]} changed at the bench edge of {moved[1] / 1000:.3f} ns in the RTL, "
                    + (f"at {moved[2] / 1000:.3f} ns in the netlist" if moved[2] is not None
                       else "not again in the netlist")
                    if moved else "no synchronizer moved before it")
        summary["cycles"] = {"rtl": len(reference["C"]), "netlist": len(netlist["C"])}
        faults += comparison["mismatches"]
        order = order_check(reference, netlist, comparison["parting"][0] if comparison["parting"] else None)
        summary["order"] = order["channels"]
        faults += [f"order: {fault}" for fault in order["faults"]]
        flags = (flag_changes(reference), flag_changes(netlist))
        summary["bist_flags"] = flags[1]
        if flags[0] != flags[1]:
            faults.append(f"BIST flags (mbist_done, mbist_fail) take {' '.join(flags[1])} in turn, the RTL "
                          f"{' '.join(flags[0])}")
    except CheckError as error:
        faults.append(str(error))
    summary["faults"] = faults
    return faults, summary


# --------------------------------------------------------------------------
# Scan shift and capture
# --------------------------------------------------------------------------

def zero_delay_scan(args, folder):
    """The project's own zero-delay shift and capture checks, whose inputs
    the delayed runs take over and whose results they must equal."""
    results = {}
    for name, command in (
            ("shift", [sys.executable, os.path.join(HERE, "check_scan.py"), "--top", args.top, "--channel",
                       args.channel, "--bench", args.scan_bench, "--out", os.path.join(folder, "shift")]),
            ("capture", [sys.executable, os.path.join(HERE, "check_capture.py"), "--top", args.top, "--channel",
                         args.channel, "--bench", args.capture_bench, "--liberty", libraries("slow")[0],
                         "--patterns", str(args.capture_patterns), "--seed", "1", "--out",
                         os.path.join(folder, "capture")])):
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        started = time.monotonic()
        done = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, name, "check.log"), "w") as handle:
            handle.write(done.stdout + done.stderr)
        results[name] = {"status": done.returncode, "seconds": time.monotonic() - started,
                         "last": (done.stdout.strip().splitlines() or [""])[-1]}
    return results


def scoped_copy(source, target, old, new):
    text = open(source).read()
    if old not in text:
        raise CheckError(f"{source} does not name {old}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))


def plusargs_of(command_file):
    words = shlex.split(open(command_file).read())
    return [word for word in words if word.startswith("+")]


SCAN_RESULT = re.compile(r"^(?:CHAIN|SPARE|DOMAIN|PARTITION|BIST done|EXIT) .*$", re.M)


def scan_run(args, corner, delays, classes, kind, zero, folder, netlist_top, watch=None):
    """One delayed shift or capture run, taking the zero-delay run's
    plusargs and generated files with their paths moved into the netlist
    top."""
    os.makedirs(folder, exist_ok=True)
    bench_top = {"shift": "scan_shift_tb", "capture": "scan_capture_tb"}[kind]
    scope = f"{bench_top}.dut.u_netlist"
    zero_folder = os.path.join(zero, kind)
    files = {name: os.path.join(folder, name) for name in ("gls_report.txt", "sram.txt", "netlist.trace",
                                                           "tchk.txt", "clear.log", "sync.log")}
    for path in files.values():
        if os.path.isfile(path):
            os.remove(path)
    reads = os.path.join(folder, "gls_sram_reads.sv")
    scoped_copy(delays["reads"], reads, "urial_eq_tb.dut.u_netlist", scope)
    sources = kit_models() + [args.channel, netlist_top, delays["package"],
                              os.path.join(args.tests, "gls_sram_check.sv"),
                              os.path.join(args.tests, "gls_port_trace.sv"),
                              os.path.join(args.tests, "delayed_top.sv"), reads]
    tops = [bench_top, "gls_sram_reads"]
    if kind == "shift":
        command = os.path.join(zero_folder, "scan_shift.cmd")
        probe = os.path.join(folder, "scan_spare_probe.sv")
        scoped_copy(os.path.join(zero_folder, "scan_spare_probe.sv"), probe, "scan_shift_tb.dut.",
                    "scan_shift_tb.dut.u_netlist.")
        sources += [args.scan_bench, probe]
        tops.append("scan_spare_probe")
    else:
        command = os.path.join(zero_folder, "scan_capture.cmd")
        access = os.path.join(folder, "scan_capture_flops_unforced.sv")
        scoped_copy(os.path.join(zero_folder, "scan_capture_flops_unforced.sv"), access, "scan_capture_tb.dut.",
                    "scan_capture_tb.dut.u_netlist.")
        sources += [access, args.capture_bench]
    if not os.path.isfile(command):
        raise CheckError(f"zero-delay {kind} run left no command in {zero_folder}")
    words = [os.path.abspath(word) if os.path.isfile(word) else word for word in plusargs_of(command)]
    words = [word if "=" not in word or not os.path.isfile(word.split("=", 1)[1]) else
             word.split("=", 1)[0] + "=" + os.path.abspath(word.split("=", 1)[1]) for word in words]
    if classes:
        forces = os.path.join(folder, "gls_crossing_forces.sv")
        probes = os.path.join(folder, "gls_probes.sv")
        scoped_copy(classes["forces"], forces, "urial_eq_tb.dut.u_netlist", scope)
        scoped_copy(classes["probes"], probes, "urial_eq_tb.dut.u_netlist", scope)
        sources += [classes["unbound"], args.sync_log_module, forces, probes]
        tops += ["gls_crossing_forces", "gls_probes"]
        if watch:
            sources.append(watch)
            tops.append("gls_clear_watch")
    words += clock_words(delays["arrivals"], args.period, args.apb_period, TESTER_PERIOD, TESTER_SHIFT)
    words += [f"+period_ns={args.period:g}", f"+gls_report={os.path.abspath(files['gls_report.txt'])}",
              f"+sram_check={os.path.abspath(files['sram.txt'])}",
              f"+gls_trace={os.path.abspath(files['netlist.trace'])}",
              f"+clear_log={os.path.abspath(files['clear.log'])}",
              f"+sync_log={os.path.abspath(files['sync.log'])}"]
    if args.widen:
        words.append(f"+gls_widen={args.widen}")
    status, text, seconds = run_simulation(folder, "netlist", sources, tops, words, args.timeout,
                                           (delays["sdf"], MEMBERS[corner], scope, files["tchk.txt"]),
                                           xgen=classes is not None)
    pattern = r"^SCAN (PASS|FAIL.*)$" if kind == "shift" else r"^CAPTURE (PASS|FAIL.*)$"
    verdict = re.search(pattern, text, re.M)
    return {"status": status, "verdict": verdict.group(0) if verdict else None, "seconds": seconds,
            "files": files, "scope": scope, "results": SCAN_RESULT.findall(text),
            "errors": [line for line in text.splitlines() if "FAIL" in line][:6],
            "sdf_line": next((line for line in text.splitlines() if line.startswith("[sdf]")), None)}


def judge_scan(args, corner, kind, zero, run, classes, classes_note, folder):
    faults, summary = [], {"test": f"scan_{kind}", "corner": corner, "seconds": round(run["seconds"])}
    log = os.path.join(zero, kind, "scan_shift.log" if kind == "shift" else "scan_capture.log")
    reference = SCAN_RESULT.findall(open(log).read()) if os.path.isfile(log) else []
    expected = "SCAN PASS" if kind == "shift" else "CAPTURE PASS"
    summary["verdicts"] = {"rtl": f"zero-delay netlist {len(reference)} result lines",
                           "netlist": run["verdict"]}
    if run["status"] is None:
        faults.append(f"the {kind} run did not end within {args.timeout} s")
    if run["verdict"] != expected:
        faults.append(f"{kind} verdict {run['verdict']} (exit {run['status']})")
        faults += [f"  {line}" for line in run["errors"]]
    if not reference:
        faults.append(f"no zero-delay {kind} results in {log}")
    elif run["results"] != reference:
        differing = [(left, right) for left, right in zip(reference, run["results"]) if left != right]
        faults.append(f"{kind} results differ from the zero-delay run in {len(differing)} of {len(reference)} "
                      f"lines" + (f", first: {differing[0][1]} against {differing[0][0]}" if differing else
                                  f" ({len(run['results'])} lines against {len(reference)})"))
    summary["results"] = len(run["results"])
    if not annotated(run["sdf_line"]):
        faults.append(f"SDF not annotated in full: {run['sdf_line']}")
    checked_faults, checked = judge_reports(args, run, classes, classes_note, folder)
    summary.update(checked)
    faults += checked_faults
    summary["faults"] = faults
    return faults, summary


# --------------------------------------------------------------------------
# Runs read back from an earlier set
# --------------------------------------------------------------------------

def stored_run(folder, scope, kind):
    """A run's record rebuilt from the files it left, for judging again
    without simulating."""
    files = {name: os.path.join(folder, name) for name in ("gls_report.txt", "sram.txt", "netlist.trace",
                                                           "tchk.txt", "clear.log", "sync.log", "netlist.sync")}
    log = os.path.join(folder, "netlist.log")
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    run = {"status": 0 if text else None, "seconds": 0.0, "files": files, "scope": scope,
           "sdf_line": next((line for line in text.splitlines() if line.startswith("[sdf]")), None),
           "passes": 2 if os.path.isfile(os.path.join(folder, "gls_clear_watch.sv")) else 1}
    if kind == "bench":
        run["verdict"] = bench_verdict(text)
        run["errors"] = [line for line in text.splitlines() if line.startswith("ERROR ")]
    else:
        pattern = r"^SCAN (PASS|FAIL.*)$" if kind == "shift" else r"^CAPTURE (PASS|FAIL.*)$"
        verdict = re.search(pattern, text, re.M)
        run["verdict"] = verdict.group(0) if verdict else None
        run["results"] = SCAN_RESULT.findall(text)
        run["errors"] = [line for line in text.splitlines() if "FAIL" in line][:6]
    return run


def stored_rtl(folder):
    log = os.path.join(folder, "rtl.log")
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    return {"status": 0 if text else None, "verdict": bench_verdict(text), "seconds": 0.0,
            "trace": os.path.join(folder, "rtl.trace"), "sync": os.path.join(folder, "rtl.sync"),
            "errors": [line for line in text.splitlines() if line.startswith("ERROR ")]}


def judged_again(args, classes, run, folder):
    """Classes of a stored run, from the classifier as it stands."""
    if classes is None or run["status"] is None or not os.path.isfile(run["files"]["tchk.txt"]):
        return run
    entries = []
    try:
        entries = monitor_events(read_monitor(run["files"]["gls_report.txt"]))
    except CheckError:
        pass
    run["classes"], run["classes_problem"] = classify(args, classes, folder, run["files"]["tchk.txt"], entries,
                                                      round(1000 * args.period), run["scope"])
    return run


# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

def run_lines(summary):
    lines = [f"{summary['test']} {summary['corner']}: {'FAIL' if summary['faults'] else 'PASS'} "
             f"({summary['seconds']} s)"]
    verdicts = summary.get("verdicts", {})
    lines.append(f"  bench: RTL {verdicts.get('rtl')}, netlist {verdicts.get('netlist')}")
    if "cycles" in summary:
        parting = summary.get("parting")
        lines.append(f"  core cycles: RTL {summary['cycles']['rtl']}, netlist {summary['cycles']['netlist']}; "
                     f"compared {summary['compared'].get('C', 0)} core and {summary['compared'].get('A', 0)} APB "
                     f"cycles")
        if parting:
            lines.append(f"  inputs part at {parting[0] / 1000:.3f} ns ({'core' if parting[1] == 'C' else 'APB'} "
                         f"cycle {parting[2]}), during {summary.get('parting_cause')}; "
                         f"{summary.get('parting_synchronizer')}")
        else:
            lines.append("  inputs equal to the end")
        divergence = summary.get("divergence")
        if divergence:
            lines.append(f"  outputs diverge at {divergence['time_ps'] / 1000:.3f} ns "
                         f"({'core' if divergence['clock'] == 'C' else 'APB'} cycle {divergence['cycle']}: "
                         f"{', '.join(divergence['ports'])}), during {divergence['cause']}; "
                         f"{summary.get('divergence_synchronizer')}")
    if "order" in summary:
        parts = []
        for channel, item in sorted(summary["order"].items()):
            state = "equal" if item["equal_prefix"] == item["out"][0] == item["out"][1] else \
                f"equal for {item['equal_prefix']}"
            parts.append(f"{channel}: {item['out'][1]} of {item['out'][0]} {state}"
                         + ("" if item["judged"] else " (inputs differ, not judged)"))
        lines.append(f"  output transfers by channel, netlist of RTL: {'; '.join(parts)}")
    if "breaches" in summary:
        lines.append(f"  port budget breaches {summary['breaches']}, SRAM pin breaches {summary.get('sram_breaches')} (contained {summary.get('sram_contained')})")
    if "sram_margins" in summary:
        setup, hold = summary["sram_margins"]["setup"], summary["sram_margins"]["hold"]
        lines.append(f"  least SRAM pin margins: setup {setup[2]} ps ({setup[0]} {setup[1]}), hold {hold[3]} ps "
                     f"({hold[0]} {hold[1]})")
    if summary.get("late_inputs"):
        lines.append("  bench changes outside the input windows: " + ", ".join(
            f"{name} {count} from {first / 1000:.3f} ns" for name, (count, first) in
            sorted(summary["late_inputs"].items())))
    for path, delay in summary.get("dout", [])[:1]:
        lines.append(f"  SRAM read data: {path} A_DOUT {delay} ps after A_CLK")
    if "violations" in summary:
        lines.append(f"  timing check violations {summary['violations']}")
        for instance, check, number in summary["violation_groups"][:8]:
            lines.append(f"    {number:6d} {check} {instance}")
    if "classes" in summary:
        lines.append("  classes: " + ", ".join(f"{name} {count}" for name, count in summary["classes"].items())
                     + f"; outside as stimulus {summary['suggested']['stimulus']}, design "
                     f"{summary['suggested']['design']}")
    for fault in summary["faults"][:30]:
        lines.append(f"  FAULT {fault}")
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="The delayed set: every bench run at both corners on the final netlists with flat SDF "
                    "delays, with port budget, SRAM pin and RTL comparison checks and classed timing checks.",
        epilog="Seen to fail on the bist run of release 3.0 with s_axis_tvalid's window widened to 6 ns at the fast "
               "corner (--widen), and at the slow corner with SDFs from scripts/gls_damage.py that scale input137's "
               "path by 80 (beyond the period), add 2.6 ns on the wire into u_chan0's FIR SRAM A_MEN (into its "
               "setup window) or scale m_axis_tvalid's output buffer output259 by 12 (past its budget).")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-slow-spef", required=True)
    parser.add_argument("--top-fast-spef", required=True)
    parser.add_argument("--channel-slow-spef", required=True)
    parser.add_argument("--channel-fast-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--tests", required=True, help="folder of the harness files")
    parser.add_argument("--classifier", required=True)
    parser.add_argument("--crossing-config", required=True, help="sign-off configuration with the crossings")
    parser.add_argument("--crossings", help="crossing list to use instead of the derived one")
    parser.add_argument("--contained-list", action="append", required=True,
                        help="contained checks by event, given once for each list")
    parser.add_argument("--clear-log-module", required=True)
    parser.add_argument("--sync-log-module", required=True)
    parser.add_argument("--scan-bench", required=True)
    parser.add_argument("--capture-bench", required=True)
    parser.add_argument("--capture-patterns", type=int, default=1, help="capture patterns a domain")
    parser.add_argument("--no-scan", action="store_true", help="leave out the shift and capture runs")
    parser.add_argument("--corner", action="append", choices=sorted(MEMBERS), help="default both")
    parser.add_argument("--test", action="append", help="bench run, default all twelve")
    parser.add_argument("--sdf", action="append", default=[], help="CORNER=FILE: use this SDF as it stands")
    parser.add_argument("--widen", help="PORT=NS: that input's window, past its budget for a bad-input run")
    parser.add_argument("--period", type=float, default=6.25)
    parser.add_argument("--apb-period", type=float, default=20.0)
    parser.add_argument("--seed", type=int)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    parser.add_argument("--rejudge", action="store_true",
                        help="judge the runs left in --out again, without writing delays or simulating")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    corners = args.corner or ["slow", "fast"]
    tests = args.test or list(BENCH_TESTS)
    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "summary.txt")
    if os.path.isfile(summary_path):
        os.remove(summary_path)
    inputs = [args.top, args.channel, args.top_slow_spef, args.top_fast_spef, args.channel_slow_spef,
              args.channel_fast_spef, args.sdc, args.design, args.bench, args.crossing_config, args.scan_bench,
              args.capture_bench]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"inputs missing: {', '.join(missing)}")
    faults = []
    contained_note = None
    missing = [path for path in args.contained_list if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"contained list missing: {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)
    joined = os.path.join(args.out, "contained.txt")
    with open(joined, "w") as handle:
        for path in args.contained_list:
            handle.write(f"# from {path}\n" + open(path).read())
    args.contained_list = joined

    # Delays of both corners side by side
    given = dict(pair.split("=", 1) for pair in args.sdf)
    delays = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=1 if args.rejudge else 2) as pool:
        futures = {corner: pool.submit(stored_delays if args.rejudge else write_delays, args, corner,
                                       os.path.join(args.out, corner)) for corner in corners}
        for corner, future in futures.items():
            delays[corner] = future.result()
            if corner in given:
                if not os.path.isfile(given[corner]):
                    raise CheckError(f"SDF {given[corner]} is missing")
                delays[corner]["sdf"] = os.path.abspath(given[corner])
    netlist_top = renamed_top(args.top, args.out)
    sync_traces, _ = write_sync_traces(args.top, args.out)
    classes, classes_note = classifier_files(args, os.path.join(args.out, "crossings"), "urial_eq_tb.dut.u_netlist")
    if classes is None:
        faults.append(f"violations cannot be classed ({classes_note}); the runs keep the notifiers at rest")
    bench_text = open(args.bench).read()
    tester_period = TESTER_PERIOD if "test_mode_period_ns" in bench_text else args.period
    apb_lag = bench_apb_lag(bench_text) if tester_period != args.period else 0.0

    # RTL runs first, then the netlist runs, at most jobs at once
    results = {}
    zero = os.path.join(args.out, "scan_zero")
    kinds = [] if args.no_scan else ["shift", "capture"]
    if args.rejudge:
        rtl = {test: stored_rtl(os.path.join(args.out, "rtl", test)) for test in tests}
        for corner in corners:
            for test in tests:
                folder = os.path.join(args.out, corner, test)
                results[(corner, test)] = judged_again(args, classes, stored_run(folder, "urial_eq_tb.dut.u_netlist",
                                                                                 "bench"), folder)
            for kind in kinds:
                folder = os.path.join(args.out, corner, f"scan_{kind}")
                bench_top = {"shift": "scan_shift_tb", "capture": "scan_capture_tb"}[kind]
                results[(corner, kind)] = judged_again(args, classes, stored_run(folder, f"{bench_top}.dut.u_netlist",
                                                                                 kind), folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if not args.rejudge:
            zero_future = pool.submit(zero_delay_scan, args, zero) if kinds else None
            rtl_futures = {test: pool.submit(rtl_run, args, test, os.path.join(args.out, "rtl", test), sync_traces)
                           for test in tests}
            net_futures = {}
            for test in tests:
                for corner in corners:
                    folder = os.path.join(args.out, corner, test)
                    launch = (lambda watch, corner=corner, test=test, folder=folder:
                              netlist_run(args, corner, delays[corner], classes, test, folder, netlist_top,
                                          tester_period, apb_lag, sync_traces, watch))
                    net_futures[(corner, test)] = pool.submit(classed_run, args, classes, folder, launch)
            scan_futures = {}
            if zero_future:
                zero_results = zero_future.result()
                for kind in kinds:
                    if zero_results[kind]["status"] != 0:
                        faults.append(f"zero-delay {kind} check failed: {zero_results[kind]['last']}")
                for kind in kinds:
                    for corner in corners:
                        folder = os.path.join(args.out, corner, f"scan_{kind}")
                        launch = (lambda watch, corner=corner, kind=kind, folder=folder:
                                  scan_run(args, corner, delays[corner], classes, kind, zero, folder, netlist_top, watch))
                        scan_futures[(corner, kind)] = pool.submit(classed_run, args, classes, folder, launch)
            rtl = {test: future.result() for test, future in rtl_futures.items()}
            for (corner, test), future in net_futures.items():
                results[(corner, test)] = future.result()
            for key, future in scan_futures.items():
                results[key] = future.result()

    summaries = []
    for test in tests:
        for corner in corners:
            folder = os.path.join(args.out, corner, test)
            run_faults, summary = judge_bench(args, corner, test, rtl[test], results[(corner, test)], classes,
                                              classes_note, folder)
            summaries.append(summary)
            with open(os.path.join(folder, "summary.txt"), "w") as handle:
                handle.write("\n".join(run_lines(summary)) + "\n")
            with open(os.path.join(folder, "summary.json"), "w") as handle:
                json.dump(summary, handle, indent=1)
            if run_faults:
                faults.append(f"{test} {corner}: {len(run_faults)} faults")
    for kind in kinds:
        for corner in corners:
            folder = os.path.join(args.out, corner, f"scan_{kind}")
            run_faults, summary = judge_scan(args, corner, kind, zero, results[(corner, kind)], classes,
                                             classes_note, folder)
            summaries.append(summary)
            with open(os.path.join(folder, "summary.txt"), "w") as handle:
                handle.write("\n".join(run_lines(summary)) + "\n")
            with open(os.path.join(folder, "summary.json"), "w") as handle:
                json.dump(summary, handle, indent=1)
            if run_faults:
                faults.append(f"scan_{kind} {corner}: {len(run_faults)} faults")

    lines = [f"Delayed set on {args.top} and {args.channel}", ""]
    for corner in corners:
        item = delays[corner]
        lines.append(f"{corner}: SDF {item['sdf']} ({MEMBERS[corner]} delays), mean clock arrival core_clk "
                     f"{item['arrivals']['core_clk']:.4f} ns, apb_clk {item['arrivals']['apb_clk']:.4f} ns; "
                     f"{item['bist_paths']} A_BIST_CLK read paths added on {item['srams']} SRAMs")
    lines.append(f"reference edges {SHIFT} ns after the bench's edges, {TESTER_SHIFT if tester_period != args.period else SHIFT} ns "
                 f"at the tester clock of {tester_period:g} ns")
    if apb_lag:
        lines.append(f"in test mode the APB reference edge lies on the core's, {apb_lag:g} ns of bench lag taken off")
    if contained_note:
        lines.append(contained_note)
    lines.append("")
    for summary in summaries:
        lines += run_lines(summary)
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"{verdict} gls: {len(summaries)} runs at {', '.join(corners)} in {time.monotonic() - started:.0f} s")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL gls: {error}")
        sys.exit(1)
