#!/usr/bin/env python3
# ==========================================================================
# gls_classes_test.py
# Self-test of the violation classes
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from gatelevel import CheckError, kit_models, simulate, template  # noqa: E402
from gls_classes import KIT_CELLS, LIST_HEADER, REPORT_HEADER, kit_cells  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "gls_classes.py")
CLEAR_LOG = os.path.join(ROOT, "tests", "gls_clear_log.sv")
SYNC_LOG = os.path.join(ROOT, "tests", "gls_sync_log.sv")

# Flops that the sign-off configuration's synchronizers map to in the
# netlists of release 3.0
EXPECTED_CROSSINGS = [
    ("u_core_reset_sync.first_stage$_DFF_PN0_", "reset", "1"),
    ("u_core_reset_sync.second_stage$_DFF_PN0_", "reset", "2"),
    ("u_apb_reset_sync.first_stage$_DFF_PN0_", "reset", "1"),
    ("u_apb_reset_sync.second_stage$_DFF_PN0_", "reset", "2"),
    ("u_mbist_sync.first_stage$_DFF_PP0_", "synchronizer", "1"),
    ("u_regs.u_req_sync.first_stage$_DFF_PP1_", "synchronizer", "1"),
    ("u_regs.u_ack_sync.first_stage$_DFF_PP0_", "synchronizer", "1"),
    ("u_regs.u_busy_sync.first_stage$_DFF_PP0_", "synchronizer", "1"),
    ("u_regs.u_active_sync.first_stage$_DFF_PP0_", "synchronizer", "1"),
]

results = []


def record(name, passed, detail=""):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def run(*words):
    done = subprocess.run([sys.executable, SCRIPT, *words], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def list_text(rows):
    return "\t".join(LIST_HEADER) + "\n" + "".join("\t".join(row) + "\n" for row in rows)


def report_text(scope, rows):
    lines = ["\t".join(REPORT_HEADER)]
    for t, instance, cell, check, reference, event, limit, short in rows:
        lines.append("\t".join(str(word) for word in (t, f"{scope}.{instance}", cell, check, reference, event,
                                                      limit, short)))
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Crossing list from the netlists
# --------------------------------------------------------------------------

def crossing_cases(arguments, folder):
    os.makedirs(folder, exist_ok=True)
    listed = os.path.join(folder, "crossings.txt")
    status, text = run("crossings", "--toml", arguments.toml, "--top", arguments.top, "--channel", arguments.channel,
                       "--out", listed)
    rows = []
    if status == 0:
        for line in open(listed):
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            words = line.rstrip("\n").split("\t")
            rows.append((words[0], words[1], words[2]))
    derived = status == 0 and rows == EXPECTED_CROSSINGS
    record("crossing list of release 3.0", derived,
           f"exit {status}, {len(rows)} flops" + ("" if status == 0 else f", {text.strip()}"))

    with open(arguments.toml, "rb") as handle:
        config = tomllib.load(handle)
    source = open(arguments.toml).read()
    mutants = {
        "a reset stage that the netlist lacks": source.replace('"u_core_reset_sync.second_stage"',
                                                               '"u_core_reset_sync.third_stage"'),
        "a synchronizer source that reaches no other clock": source.replace('"u_regs.req", ', '"u_regs.hold_write", '),
        "reset stages in the wrong order": source.replace(
            '"u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"',
            '"u_apb_reset_sync.second_stage", "u_apb_reset_sync.first_stage"'),
    }
    for name, text in mutants.items():
        if text == source:
            record(f"crossing list fails on {name}", False, "the configuration did not change")
            continue
        mutant = write(os.path.join(folder, "mutant.toml"), text)
        status, output = run("crossings", "--toml", mutant, "--top", arguments.top, "--channel", arguments.channel,
                             "--out", os.path.join(folder, "mutant.txt"))
        record(f"crossing list fails on {name}", status == 1, output.strip().splitlines()[-1] if output else "")
    if not config.get("crossing"):
        record("sign-off configuration has crossings", False)
    return listed if derived else None


def generated_cases(listed, folder):
    os.makedirs(folder, exist_ok=True)
    if listed is None:
        record("generated forces and probes", False, "no crossing list")
        return
    forces = os.path.join(folder, "forces.sv")
    probes = os.path.join(folder, "probes.sv")
    status_forces, _ = run("forces", "--list", listed, "--scope", "urial_eq_tb.dut.u_netlist", "--out", forces)
    status_probes, _ = run("probes", "--list", listed, "--scope", "urial_eq_tb.dut.u_netlist", "--out", probes)
    force_lines = re.findall(r"^\s*initial force (\S+ )\.notifier = 1'b0;$", open(forces).read(), re.M) \
        if status_forces == 0 else []
    expected = [f"urial_eq_tb.dut.u_netlist.\\{instance} " for instance, _, _ in EXPECTED_CROSSINGS]
    record("forces name exactly the listed flops", force_lines == expected, f"{len(force_lines)} forces")
    stage_probes = re.findall(r"gls_sync_probe #\(\.PATH\(\"urial_eq_tb\.dut\.u_netlist\.(\S+)\"\)\)",
                              open(probes).read()) if status_probes == 0 else []
    stages = [instance for instance, kind, _ in EXPECTED_CROSSINGS if kind == "reset"]
    record("probes log every reset synchronizer stage and test_mode",
           stage_probes == stages and "u_netlist.test_mode" in open(probes).read(), f"{len(stage_probes)} stages")


def bind_cases():
    cells = kit_cells(KIT_CELLS)
    wanted = {(name, pin) for name, cell in cells.items() for pin in cell["clears"]}
    bound = set(re.findall(r"^bind (\w+)\s+gls_clear_probe #\(\.PIN\(\"(\w+)\"\)\)\s+\w+\s+\(\.value\((\w+)\)\);",
                           open(CLEAR_LOG).read(), re.M))
    bound_pins = {(name, pin) for name, pin, value in bound if pin == value}
    record("clear log is bound to every kit clear and preset pin", bound_pins == wanted,
           f"{len(bound_pins)} bound, {len(wanted)} in the kit, missing {sorted(wanted - bound_pins)}")


# --------------------------------------------------------------------------
# Constructed reports
# --------------------------------------------------------------------------

SCOPE = "tb.dut.u_netlist"
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ENTRY = 10000
PERIOD = 6250

LIST_ROWS = [
    ["u_a_sync.first_stage$_DFF_PN0_", "reset", "1", "core_clk", "0", "core_rst_n"],
    ["u_a_sync.second_stage$_DFF_PN0_", "reset", "2", "core_clk", "0", "core_rst_n"],
    ["u_x_sync.first_stage$_DFF_PP0_", "synchronizer", "1", "apb_clk", "0", "u_x.flag"],
]

# (row, expected class, expected suggestion where outside)
ROWS = [
    ((900, "u_x_sync.first_stage$_DFF_PP0_", FLOP, "$setup", 1000, 900, 300, 200), "crossing", None),
    ((1000, "u_a_sync.first_stage$_DFF_PN0_", FLOP, "$recovery", 950, 1000, 270, 220), "crossing", None),
    ((1000, "u_a_sync.second_stage$_DFF_PN0_", FLOP, "$recovery", 950, 1000, 270, 220), "crossing", None),
    ((2000, "u_a_sync.second_stage$_DFF_PN0_", FLOP, "$removal", 2030, 2000, 100, 70), "outside", "design"),
    ((2900, "u_a_sync.second_stage$_DFF_PN0_", FLOP, "$setup", 3000, 2900, 300, 200), "outside", "design"),
    ((3100, "u_a_sync.second_stage$_DFF_PN0_", FLOP, "$recovery", 3050, 3100, 270, 220), "outside", "design"),
    ((4900, "f1$_DFF_PN0_", FLOP, "$setup", 5000, 4900, 300, 200), "reset assertion", None),
    ((5020, "f2$_DFF_PN0_", FLOP, "$hold", 5000, 5020, 50, 30), "outside", "design"),
    ((4900, "f3$_DFF_PN0_", FLOP, "$setup", 5000, 4900, 300, 200), "outside", "design"),
    ((6700, "f1$_DFF_PN0_", FLOP, "$recovery", 6600, 6700, 270, 170), "outside", "stimulus"),
    ((8100, "f1$_DFF_PN0_", FLOP, "$removal", 8150, 8100, 100, 50), "outside", "design"),
    ((7100, "f1$_DFF_PN0_", FLOP, "$width", 7000, 7100, 300, 200), "outside", "stimulus"),
    ((12900, "clockgate$_4", GATE, "$setup", 13100, 12900, 200, 0), "contained", None),
    ((23000, "clockgate$_4", GATE, "$setup", 23100, 23000, 200, 100), "outside", "design"),
    ((12000, "u_b.u_macro", MACRO, "$setup", 12300, 12000, 500, 200), "contained", None),
    ((12000, "u_c.u_macro", MACRO, "$setup", 12300, 12000, 500, 200), "outside", "design"),
    ((12900, "clockgate$_5", GATE, "$setup", 13100, 12900, 200, 0), "outside", "design"),
    ((9000, "u_a_sync.first_stage$_DFF_PN0_", FLOP, "$width", 8800, 9000, 300, 100), "outside", "design"),
]

CLEAR_LINES = [
    (0, SCOPE, "test_mode", "0"),
    (0, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "x"),
    (4000, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "0"),
    (4000, f"{SCOPE}.f2$_DFF_PN0_", "RESET_B", "0"),
    (4800, f"{SCOPE}.f3$_DFF_PN0_", "RESET_B", "0"),
    (5040, f"{SCOPE}.f2$_DFF_PN0_", "RESET_B", "1"),
    (6000, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "1"),
    (6500, SCOPE, "test_mode", "1"),
    (7000, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "0"),
    (7100, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "1"),
    (7500, SCOPE, "test_mode", "0"),
]

SYNC_LINES = [
    (1000, f"{SCOPE}.u_a_sync.second_stage$_DFF_PN0_", "D", "0"),
    (2000, f"{SCOPE}.u_a_sync.second_stage$_DFF_PN0_", "D", "1"),
]

CONTAINED = ("# late clear at BIST entry\n"
             "bist_entry clockgate$_4 $setup\n"
             "bist_entry u_b.u_macro $setup\n")


def log_text(lines):
    return "".join(" ".join(str(word) for word in line) + "\n" for line in lines)


def constructed_files(folder, rows, list_rows=LIST_ROWS):
    return {
        "report": write(os.path.join(folder, "report.txt"), report_text(SCOPE, rows)),
        "clear": write(os.path.join(folder, "clear.log"), log_text(CLEAR_LINES)),
        "sync": write(os.path.join(folder, "sync.log"), log_text(SYNC_LINES)),
        "list": write(os.path.join(folder, "crossings.txt"), list_text(list_rows)),
        "contained": write(os.path.join(folder, "contained.txt"), CONTAINED),
    }


def classify(files, folder, events=(ENTRY,), scope=SCOPE):
    out = os.path.join(folder, "classes.json")
    if os.path.exists(out):
        os.remove(out)
    words = ["classify", "--report", files["report"], "--clear-log", files["clear"], "--sync-log", files["sync"],
             "--crossings", files["list"], "--contained", files["contained"], "--period-ps", str(PERIOD),
             "--scope", scope, "--out", out]
    for event in events:
        words += ["--event", f"bist_entry={event}"]
    status, text = run(*words)
    result = json.load(open(out)) if os.path.isfile(out) else None
    return status, text, result


def constructed_cases(folder):
    files = constructed_files(folder, [row for row, _, _ in ROWS])
    status, text, result = classify(files, folder)
    if result is None:
        record("constructed report of every class", False, text.strip())
        return
    outside = {(row["t"], row["instance"][len(SCOPE) + 1:], row["check"]): row["suggest"] for row in result["outside"]}
    wrong = []
    for row, expected, suggestion in ROWS:
        key = (row[0], row[1], row[3])
        if expected == "outside":
            if key not in outside:
                wrong.append(f"{key} not outside")
            elif outside[key] != suggestion:
                wrong.append(f"{key} suggested {outside[key]}, not {suggestion}")
        elif key in outside:
            wrong.append(f"{key} outside, not {expected}")
    totals = {name: sum(1 for _, expected, _ in ROWS if expected == name)
              for name in ("crossing", "reset assertion", "contained", "outside")}
    if result["totals"] != totals:
        wrong.append(f"totals {result['totals']}, expected {totals}")
    record("constructed report of every class", status == 1 and not wrong,
           f"exit {status}, " + ("; ".join(wrong) if wrong else f"totals {result['totals']}"))

    accepted = [row for row, expected, _ in ROWS if expected != "outside"]
    files = constructed_files(folder, accepted)
    status, text, result = classify(files, folder)
    record("constructed report with every row in its class passes", status == 0,
           f"exit {status}, {len(accepted)} rows")

    status, text, result = classify(files, folder, events=())
    record("contained rows need their BIST entry event", status == 1 and result["totals"]["contained"] == 0,
           f"exit {status}")

    crossing_rows = [row for row, expected, _ in ROWS if expected == "crossing"]
    for index, removed in enumerate(LIST_ROWS):
        kept = [row for position, row in enumerate(LIST_ROWS) if position != index]
        files = constructed_files(folder, crossing_rows, kept)
        status, text, result = classify(files, folder)
        fallen = [row["instance"] for row in result["outside"]] if result else []
        record(f"crossing list without {removed[0]} fails", status == 1 and fallen
               and all(name.endswith(removed[0]) for name in fallen), f"exit {status}, {len(fallen)} rows outside")


def unreadable_cases(folder):
    rows = [row for row, _, _ in ROWS]
    cases = {
        "a missing report": lambda files: os.remove(files["report"]),
        "an empty report file": lambda files: write(files["report"], ""),
        "a report header that differs": lambda files: write(files["report"], report_text(SCOPE, rows).replace(
            "short_by", "short")),
        "a report row of seven fields": lambda files: write(files["report"], report_text(SCOPE, rows) + "1\t2\t3\n"),
        "a report time that is no number": lambda files: write(files["report"], report_text(SCOPE, rows).replace(
            "\t5000\t4900\t300", "\t5000\t49x0\t300", 1)),
        "a report row outside the scope": lambda files: write(files["report"], report_text("tb.other", rows)),
        "a missing clear log": lambda files: os.remove(files["clear"]),
        "an unparsed clear log line": lambda files: write(files["clear"], log_text(CLEAR_LINES) + "7200 only\n"),
        "a clear log without test_mode": lambda files: write(files["clear"], log_text(
            [line for line in CLEAR_LINES if line[2] != "test_mode"])),
        "a clear log going back in time": lambda files: write(files["clear"], log_text(CLEAR_LINES) + log_text(
            [(100, f"{SCOPE}.f1$_DFF_PN0_", "RESET_B", "1")])),
        "a missing sync log": lambda files: os.remove(files["sync"]),
        "an unparsed sync log line": lambda files: write(files["sync"], "1000 stage D\n"),
        "a crossing list without header": lambda files: write(files["list"], "".join(
            "\t".join(row) + "\n" for row in LIST_ROWS)),
        "a missing crossing list": lambda files: os.remove(files["list"]),
        "an unparsed contained line": lambda files: write(files["contained"], "clockgate$_4 $setup\n"),
        "a missing contained list": lambda files: os.remove(files["contained"]),
    }
    for name, damage in cases.items():
        files = constructed_files(folder, rows)
        damage(files)
        status, text, _ = classify(files, folder)
        record(f"classifier stops on {name}", status == 2, f"exit {status}")
    files = constructed_files(folder, rows)
    out = os.path.join(folder, "classes.json")
    status, _ = run("classify", "--report", files["report"], "--clear-log", files["clear"], "--sync-log",
                    files["sync"], "--crossings", files["list"], "--contained", files["contained"], "--period-ps",
                    str(PERIOD), "--scope", SCOPE, "--event", "bist_entry=late", "--out", out)
    record("classifier stops on an unreadable event", status == 2, f"exit {status}")
    files = constructed_files(folder, [])
    status, text, result = classify(files, folder)
    record("a report of its header alone is 0 rows and passes", status == 0 and result and result["rows"] == 0,
           f"exit {status}")


# --------------------------------------------------------------------------
# Notifier forces and logs in the simulator
# --------------------------------------------------------------------------

MINI_NETLIST = r"""
`timescale 1ns/1ps
module mini (input clk, input rst_n, input hold_n, input d, input test_mode,
             output q1, output q2, output q3, output q4);
  wire rb;
  sg13g2_buf_1 rbuf (.A(rst_n), .X(rb));
  sg13g2_sdfrbpq_1 \u_sync.first_stage$_DFF_PN0_  (.Q(q1), .CLK(clk), .RESET_B(rb), .D(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \u_sync.second_stage$_DFF_PN0_  (.Q(q2), .CLK(clk), .RESET_B(rb), .D(q1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \plain$_DFF_PN0_  (.Q(q3), .CLK(clk), .RESET_B(rb), .D(d), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \held$_DFF_PN0_  (.Q(q4), .CLK(clk), .RESET_B(hold_n), .D(d), .SCD(1'b0), .SCE(1'b0));
endmodule
"""

MINI_BENCH = r"""
`timescale 1ns/1ps
module tb;
  reg clk = 0, rst_n = 0, hold_n = 0, d = 1, test_mode = 0;
  wire q1, q2, q3, q4;
  mini u_net (.clk(clk), .rst_n(rst_n), .hold_n(hold_n), .d(d), .test_mode(test_mode),
              .q1(q1), .q2(q2), .q3(q3), .q4(q4));
  always #5 clk = ~clk;
  initial begin
    #14.4 rst_n = 1;
    #10 $display("AFTER RELEASE q1=%b q2=%b q3=%b", q1, q2, q3);
    #10.55 d = 0;
    #10 $finish;
  end
endmodule
"""

CHECKS = ("(TIMINGCHECK (RECREM (posedge RESET_B) (posedge CLK) (0.400::0.400) (0.100::0.100))"
          " (SETUPHOLD (posedge D) (posedge CLK) (0.200::0.200) (0.050::0.050))"
          " (SETUPHOLD (negedge D) (posedge CLK) (0.200::0.200) (0.050::0.050)))")
FLOPS = {"u_sync.first_stage$_DFF_PN0_": 0.3, "u_sync.second_stage$_DFF_PN0_": 0.3, "plain$_DFF_PN0_": 0.5,
         "held$_DFF_PN0_": 0.1}


def mini_sdf():
    wires = "".join(f"    (INTERCONNECT rbuf/X {name}/RESET_B ({delay:.3f}::{delay:.3f}) ({delay:.3f}::{delay:.3f}))\n"
                    for name, delay in FLOPS.items() if not name.startswith("held"))
    cells = "".join(f" (CELL (CELLTYPE \"sg13g2_sdfrbpq_1\") (INSTANCE {name})\n"
                    f"  (DELAY (ABSOLUTE (IOPATH CLK Q (0.200::0.200) (0.200::0.200))"
                    f" (IOPATH RESET_B Q () (0.150::0.150))))\n  {CHECKS})\n" for name in FLOPS)
    return ("(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"mini\")\n (DIVIDER /)\n (TIMESCALE 1ns)\n"
            " (CELL (CELLTYPE \"mini\") (INSTANCE)\n  (DELAY (ABSOLUTE\n" + wires + "  )))\n"
            " (CELL (CELLTYPE \"sg13g2_buf_1\") (INSTANCE rbuf)\n"
            "  (DELAY (ABSOLUTE (IOPATH A X (0.100::0.100) (0.100::0.100)))))\n" + cells + ")\n")


def simulator_cases(folder):
    netlist = write(os.path.join(folder, "mini.v"), MINI_NETLIST)
    bench = write(os.path.join(folder, "tb.sv"), MINI_BENCH)
    sdf = write(os.path.join(folder, "mini.sdf"), mini_sdf())
    listed = write(os.path.join(folder, "crossings.txt"), list_text([
        ["u_sync.first_stage$_DFF_PN0_", "reset", "1", "clk", "0", "rst_n"],
        ["u_sync.second_stage$_DFF_PN0_", "reset", "2", "clk", "0", "rst_n"],
    ]))
    contained = write(os.path.join(folder, "contained.txt"), "")
    forces = os.path.join(folder, "forces.sv")
    probes = os.path.join(folder, "probes.sv")
    for command, out in (("forces", forces), ("probes", probes)):
        status, text = run(command, "--list", listed, "--scope", "tb.u_net", "--out", out)
        if status:
            record(f"{command} for the simulator case", False, text.strip())
            return
    cells = [path for path in kit_models() if "sg13g2_sram" not in path]
    sources = cells + [netlist, bench, CLEAR_LOG, SYNC_LOG, probes]
    outcomes = {}
    for name, extra, tops in (("plain", [], ["tb", "gls_probes"]),
                              ("forced", [forces], ["tb", "gls_probes", "gls_crossing_forces"])):
        run_folder = os.path.join(folder, name)
        os.makedirs(run_folder, exist_ok=True)
        report = os.path.join(run_folder, "violations.txt")
        clear = os.path.join(run_folder, "clear.log")
        sync = os.path.join(run_folder, "sync.log")
        for path in (report, clear, sync):
            if os.path.exists(path):
                os.remove(path)
        status, text = simulate(run_folder, "mini", sources + extra, tops,
                                args=[template("CHECK_SIM_XGEN"), f"+clear_log={clear}", f"+sync_log={sync}"],
                                delays=(sdf, "tb.u_net", report), timeout=300)
        match = re.search(r"AFTER RELEASE q1=(\S) q2=(\S) q3=(\S)", text)
        outcomes[name] = (status, match.groups() if match else None, report, clear, sync)
    plain, forced = outcomes["plain"], outcomes["forced"]
    record("a recovery violation makes the flop unknown without the force", plain[1] is not None
           and plain[1][0] == "x" and plain[1][2] == "x", f"q1 q2 q3 {plain[1]}")
    record("the force on an escaped name keeps the listed flops known and no other", forced[1] is not None
           and forced[1][:2] == ("1", "0") and forced[1][2] == "x", f"q1 q2 q3 {forced[1]}")

    status, report, clear, sync = forced[0], forced[2], forced[3], forced[4]
    if not all(os.path.isfile(path) for path in (report, clear, sync)):
        record("simulator case wrote its report and logs", False, f"exit {status}")
        return
    releases = {}
    for line in open(clear):
        words = line.split()
        if words[2] == "RESET_B" and words[3] == "1":
            releases[words[1]] = int(words[0])
    recoveries = {}
    for line in list(open(report))[1:]:
        words = line.rstrip("\n").split("\t")
        if words[3] == "$recovery":
            recoveries[words[1]] = int(words[4])
    record("the clear log gives each release at the time the check saw it",
           len(recoveries) == 3 and all(releases.get(name) == time for name, time in recoveries.items()),
           f"report {sorted(recoveries.values())}, log {sorted(releases.get(name, -1) for name in recoveries)}")
    files = {"report": report, "clear": clear, "sync": sync, "list": listed, "contained": contained}
    status, text, result = classify(files, os.path.join(folder, "forced"), events=(), scope="tb.u_net")
    expected = {"crossing": 2, "reset assertion": 1, "contained": 0, "outside": 2}
    record("classes of the simulated report", status == 1 and result and result["totals"] == expected,
           f"exit {status}, totals {result['totals'] if result else None}, expected {expected}")
    shorter = write(os.path.join(folder, "shorter.txt"), list_text([
        ["u_sync.first_stage$_DFF_PN0_", "reset", "1", "clk", "0", "rst_n"]]))
    files["list"] = shorter
    status, text, result = classify(files, os.path.join(folder, "forced"), events=(), scope="tb.u_net")
    outside = result["totals"]["outside"] if result else None
    record("simulated report fails on the crossing list without the second stage", status == 1 and outside == 3,
           f"exit {status}, outside {outside}")


# --------------------------------------------------------------------------
# Release 3.0 trial
# --------------------------------------------------------------------------

# Classes of the trial's rows with the release 3.0 crossing list and no
# contained entry: the BIST entry's clock gates, SRAMs and one flop whose
# clear lands inside its window in bist, and in resets the recoveries of
# the test-mode release, the clock gates and the unreset data flops at a
# core reset in mid-traffic
TRIAL_TOTALS = {
    "bist": ({"crossing": 0, "reset assertion": 8, "contained": 0, "outside": 21}, {"stimulus": 0, "design": 21}),
    "resets": ({"crossing": 0, "reset assertion": 41, "contained": 0, "outside": 69},
               {"stimulus": 40, "design": 29}),
}

def trial_cases(arguments, listed, folder):
    if listed is None:
        record("release 3.0 trial", False, "no crossing list")
        return
    contained = write(os.path.join(folder, "contained.txt"), "")
    summary = {}
    for run_name in ("bist", "resets"):
        source = os.path.join(arguments.trial, run_name)
        files = {"report": os.path.join(source, "netlist_violations.txt"), "clear": os.path.join(source, "clear.log"),
                 "sync": os.path.join(source, "sync.log"), "list": listed, "contained": contained}
        target = os.path.join(folder, run_name)
        os.makedirs(target, exist_ok=True)
        status, text, result = classify(files, target, events=(), scope="urial_eq_tb.dut.u_netlist")
        if result is None:
            record(f"release 3.0 trial, run {run_name}", False, f"exit {status}, {text.strip()}")
            continue
        summary[run_name] = {"rows": result["rows"], "totals": result["totals"], "counts": result["counts"],
                             "suggested": result["suggested"]}
        totals, suggested = TRIAL_TOTALS[run_name]
        record(f"release 3.0 trial, run {run_name}, fails in the expected classes",
               status == 1 and result["totals"] == totals and result["suggested"] == suggested,
               f"exit {status}, {result['rows']} rows, {result['totals']}, suggested {result['suggested']}")
    with open(os.path.join(folder, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--trial", required=True, help="folder with the 3.0 trial's runs and their logs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    try:
        listed = crossing_cases(arguments, os.path.join(arguments.out, "crossings"))
        generated_cases(listed, os.path.join(arguments.out, "generated"))
        bind_cases()
        constructed_cases(os.path.join(arguments.out, "constructed"))
        unreadable_cases(os.path.join(arguments.out, "unreadable"))
        simulator_cases(os.path.join(arguments.out, "simulator"))
        trial_cases(arguments, listed, os.path.join(arguments.out, "trial"))
    except (CheckError, OSError) as error:
        record("self-test ran to its end", False, str(error))
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
