#!/usr/bin/env python3
# ==========================================================================
# speed_study.py
# Timing study of final layouts at a new period
# ==========================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = [f"RM_IHPSG13_1P_256x{width}_c2_bm_bist" for width in (32, 48, 64)]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
LEVELS = ("channel", "top", "flat")
MODES = ("func", "mbist", "shift", "capture")
SETUP_ROLES = ("setup", "output_setup")
HOLD_ROLES = ("hold", "output_hold")

# Pipeline stage of each register group, as the specification's latency
# budget and the RTL name them
STAGES = {
    "u_unpacker.input_data": "unpacker input register",
    "u_unpacker.input_full": "unpacker input register",
    "u_unpacker.staging_data": "unpacker staging",
    "u_unpacker.credit_count": "unpacker credits",
    "u_unpacker.u_sram.read_word": "segment buffer output register",
    "u_unpacker.issue_sample": "sample select",
    "u_correction.u_sram.read_word": "coefficient read (2)",
    "u_correction.s": "offset and gain (1)",
    "u_correction.gain_low_product": "offset and gain (2)",
    "u_correction.gain_high_product": "offset and gain (2)",
    "u_correction.g": "offset and gain (3)",
    "u_correction.skew_low": "skew filter (1)",
    "u_correction.skew_high": "skew filter (1)",
    "u_correction.skew_pair": "skew filter (2)",
    "u_correction.out_data": "skew filter (3)",
    "u_fir.history": "FIR (1), delay line",
    "u_fir.partial_low": "FIR (2), multiplier",
    "u_fir.partial_high": "FIR (2), multiplier",
    "u_fir.product": "FIR (3), multiplier",
    "u_fir.group_total": "FIR (4), adder",
    "u_fir.out_data": "FIR (5), adder",
    "u_fir.u_sram.read_word": "coefficient-set read",
    "u_fir.shadow_tap": "shadow taps",
    "u_fir.current_tap": "current taps",
    "u_round.round_data": "rounding",
    "u_round.smp_data": "partition output register",
    "u_scheduler.input_data": "scheduler input register",
    "u_scheduler.g_channel.transit_data": "scheduler transit register",
    "u_scheduler.g_channel.channel_data": "scheduler channel register",
    "u_merge.g_channel.near_data": "merge pipeline (1)",
    "u_merge.g_channel.far_data": "merge pipeline (2)",
    "u_merge.g_channel.slot_data": "packing",
    "u_merge.m_axis_tdata": "output register",
    "u_merge.prefetch_data": "output FIFO prefetch",
    "u_merge.skid_data": "output FIFO write skid",
    "u_merge.tag_row": "output FIFO tag rows",
    "u_merge.m_axis_tlast": "output register",
    "u_merge.credit_near": "credit return (1)",
    "u_merge.g_bank.u_buffer.g_macro.u_macro/A_DIN": "output FIFO write",
    "u_scheduler.g_channel.channel_fields": "scheduler channel register",
    "u_scheduler.g_channel.wake_count": "partition wake count",
    "u_regs.resp_data": "register read response",
    "u_regs.cfg_wake": "register access wake",
    "urial_eq.clockgate/GATE": "clock gate enables",
    "eq_channel.cfg_command_addr": "coefficient command register",
    "eq_channel.cfg_command_wdata": "coefficient command register",
    "eq_channel.spare flops": "spare flops",
}


class StudyError(Exception):
    pass


def libraries(corner, views, level):
    files = [os.path.join(KIT_REF, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")]
    files += [os.path.join(KIT_REF, "sg13g2_sram", "lib", f"{master}_{SRAM_CORNERS[corner]}.lib")
              for master in SRAM_MASTERS]
    if level == "top":
        files.append(os.path.join(views, f"eq_channel_{corner}.lib"))
    return files


def inputs(args, level, corner):
    final = {name: os.path.join(args.build, name, "final") for name in ("eq_channel", "urial_eq")}
    files = {
        "SPEED_LIBS": libraries(corner, args.views, level),
        "SPEED_CHANNEL_NETLIST": [os.path.join(final["eq_channel"], "eq_channel.v")],
        "SPEED_CHANNEL_SPEF": [os.path.join(final["eq_channel"], f"eq_channel_{corner}.spef")],
        "SPEED_TOP_NETLIST": [os.path.join(final["urial_eq"], "urial_eq.v")],
        "SPEED_TOP_SPEF": [os.path.join(final["urial_eq"], f"urial_eq_{corner}.spef")],
        "SPEED_SDC": [os.path.join(args.sdc_dir, "eq_channel.sdc" if level == "channel" else "urial_eq.sdc")],
    }
    if level == "channel":
        del files["SPEED_TOP_NETLIST"], files["SPEED_TOP_SPEF"]
    if level == "top":
        del files["SPEED_CHANNEL_NETLIST"], files["SPEED_CHANNEL_SPEF"]
    return files


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def run_session(args, level, mode, corner):
    out = os.path.join(args.out, level, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name in ("records.tsv", "session.log"):
            os.remove(os.path.join(out, name))
    environment = dict(os.environ, SPEED_LEVEL=level, SPEED_MODE=mode, SPEED_CORNER=corner, SPEED_OUT=out,
                       SPEED_ROOT_GATE=args.root_gate)
    for name, paths in inputs(args, level, corner).items():
        environment[name] = " ".join(paths)
    log = os.path.join(out, "session.log")
    command = shlex.split(args.router) + ["-log", log, args.script]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return level, mode, corner, out, status


RECORD_FIELDS = {
    "session": ("s", "s", "s"),
    "end": ("s", "s", "s", "s", "s", "s", "f", "f", "f"),
    "path": ("s", "s", "s", "s"),
    "sram_lead": ("s", "i", "F", "F", "F", "f"),
    "sram": ("s", "s", "s", "i", "F"),
    "port": ("s", "s", "s", "i", "F"),
    "ready_in": ("s", "i", "F", "i"),
    "ready_end": ("s", "s", "s", "f"),
    "gate": ("S", "s", "s", "s", "F"),
    "handshake": ("s", "s", "s", "s", "F"),
    "done": (),
}


def convert(kind, text):
    if kind in "sS":
        if kind == "s" and not text:
            raise ValueError("empty field")
        return text
    if kind == "i":
        return int(text)
    if kind == "F" and text == "none":
        return None
    return float(text)


def read_records(out):
    path = os.path.join(out, "records.tsv")
    if not os.path.isfile(path):
        raise StudyError(f"{path} is missing")
    records = {tag: [] for tag in RECORD_FIELDS}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kinds = RECORD_FIELDS.get(fields[0])
            if kinds is None or len(fields) != len(kinds) + 1:
                raise StudyError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                records[fields[0]].append(tuple(convert(kind, text) for kind, text in zip(kinds, fields[1:])))
            except ValueError:
                raise StudyError(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(records["done"]) != 1:
        raise StudyError(f"{path}: the session stopped before its end")
    return records


def read_path(out, file):
    path = os.path.join(out, file)
    if not os.path.isfile(path):
        raise StudyError(f"{path} is missing")
    try:
        checks = json.load(open(path))["checks"]
    except (ValueError, KeyError) as error:
        raise StudyError(f"{path}: unparsed report ({error})")
    if not checks:
        raise StudyError(f"{path}: no path in the report")
    check = min(checks, key=lambda entry: entry["slack"])
    cells = []
    for point in check["source_path"][1:]:
        if point["instance"] and (not cells or cells[-1][0] != point["instance"]):
            cells.append((point["instance"], point["cell"]))
    if cells and check["endpoint"].startswith(cells[-1][0] + "/"):
        cells.pop()
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    return {
        "startpoint": check["startpoint"], "endpoint": check["endpoint"], "group": check["path_group"],
        "slack": check["slack"] * 1e9, "arrival": check["data_arrival_time"] * 1e9,
        "required": check["required_time"] * 1e9, "launch": launch * 1e9, "capture": capture * 1e9,
        "crpr": check.get("crpr", 0.0) * 1e9,
        "cells": cells, "depth": len([cell for cell in cells if not re.match(r"sg13g2_(buf|dlygate)", cell[1])]),
    }


# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

def split_key(key, level):
    """Unit and stage of a register group key."""
    key = re.sub(r"spare_g\d+_\w+", "spare flops", key)
    prefix = ""
    match = re.match(r"(u_chan\d)/(.*)", key)
    if match:
        prefix, key = match.group(1) + "/", match.group(2)
        if level == "top":
            return match.group(1), "pin " + key
    if key.startswith("port:"):
        return "port", key[5:]
    if "." in key.split("/")[0]:
        unit, stage = key.split(".", 1)
        return prefix + unit, stage
    return prefix + ("eq_channel" if prefix or level == "channel" else "urial_eq"), key


def stage_label(unit, stage):
    name = unit.split("/")[-1] + "." + stage
    if name in STAGES:
        return STAGES[name]
    if "/A_" in stage:
        return "SRAM " + stage.split("/")[-1]
    if stage.startswith("u_sram.bist_"):
        return "SRAM wrapper BIST register"
    if stage.startswith("u_sram."):
        return "SRAM wrapper register"
    if stage.startswith("pin "):
        return "partition view input"
    return ""


def endpoint_table(records, side, roles):
    """Worst slack of each endpoint pin over its path groups."""
    worst = {}
    for entry in records["end"]:
        end_side, role, group, key, pin, start, slack, arrival, required = entry
        if end_side == side and role in roles:
            if pin not in worst or slack < worst[pin][5]:
                worst[pin] = (role, group, key, pin, start, slack, arrival, required)
    return worst


def figures(records, side, roles):
    table = endpoint_table(records, side, roles)
    if not table:
        return {"count": 0, "wns": None, "tns": 0.0, "fails": 0}
    slacks = [entry[5] for entry in table.values()]
    negative = [slack for slack in slacks if slack < 0]
    return {"count": len(slacks), "wns": min(slacks), "tns": sum(negative), "fails": len(negative)}


def failing_groups(records, paths, level, side, roles, out):
    groups = {}
    for role, group, key, pin, start, slack, arrival, required in endpoint_table(records, side, roles).values():
        if slack >= 0:
            continue
        unit, stage = split_key(key, level)
        entry = groups.setdefault((role, unit, stage), {"count": 0, "wns": 0.0, "tns": 0.0, "pin": pin, "key": key})
        entry["count"] += 1
        entry["tns"] += slack
        if slack < entry["wns"]:
            entry["wns"], entry["pin"], entry["key"] = slack, pin, key
    rows = []
    for (role, unit, stage), entry in groups.items():
        file = paths.get(("group", f"{role}|{entry['key']}", side))
        if file is None:
            raise StudyError(f"{out}: no worst path of group {role} {entry['key']}")
        path = read_path(out, file)
        rows.append(dict(entry, role=role, unit=unit, stage=stage, label=stage_label(unit, stage), path=path))
    rows.sort(key=lambda row: row["wns"])
    return rows


def clear_sources(records):
    """Recovery and removal by the register or port that drives the clear."""
    sources = {}
    for side, role in (("max", "recovery"), ("min", "removal")):
        for entry in endpoint_table(records, side, (role,)).values():
            source = register_group(entry[4])
            figures = sources.setdefault(source, {}).setdefault(role, [0, None, 0])
            figures[0] += 1
            if figures[1] is None or entry[5] < figures[1]:
                figures[1] = entry[5]
            figures[2] += entry[5] < 0
    return sources


def merge_channels(rows):
    """Flat groups of the four partitions taken together."""
    merged = {}
    for row in rows:
        unit = re.sub(r"^u_chan\d/", "u_chan*/", row["unit"])
        channel = re.match(r"u_chan(\d)/", row["unit"])
        entry = merged.setdefault((row["role"], unit, row["stage"]), dict(row, unit=unit, count=0, tns=0.0,
                                                                          wns=0.0, channels=set()))
        entry["count"] += row["count"]
        entry["tns"] += row["tns"]
        if channel:
            entry["channels"].add(channel.group(1))
        if row["wns"] < entry["wns"]:
            entry["wns"], entry["path"], entry["pin"] = row["wns"], row["path"], row["pin"]
    return sorted(merged.values(), key=lambda row: row["wns"])


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def number(value, digits=3):
    return "n/a" if value is None else f"{value:.{digits}f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else \
        [len(cell) for cell in header]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def short(name):
    return re.sub(r"\$_[A-Za-z0-9_]+", "", name)


def register_group(pin):
    """Register group of a path's start or end pin."""
    name = short(pin)
    if "/" in name and not name.startswith("u_chan") or name.count("/") > 1:
        name = name.rsplit("/", 1)[0]
    return re.sub(r"\[[0-9]+\]", "", name)


def path_lines(row):
    path = row["path"]
    cells = " ".join(cell.replace("sg13g2_", "") for _, cell in path["cells"])
    return [
        f"{row['unit']} {row['stage']} ({row['label'] or 'no stage name'}): {row['count']} endpoints, "
        f"WNS {row['wns']:.3f}, TNS {row['tns']:.3f} ns",
        f"  from {short(path['startpoint'])} (clock at {path['launch']:.3f})",
        f"  to   {short(path['endpoint'])} (clock at {path['capture']:.3f}, pessimism removed {path['crpr']:.3f})",
        f"  arrival {path['arrival']:.3f}, required {path['required']:.3f}, slack {path['slack']:.3f} ns, "
        f"{path['depth']} logic cells of {len(path['cells'])}",
        f"  cells: {cells}",
    ]


def main():
    parser = argparse.ArgumentParser(
        description="Times the final layouts of both levels at each level and flat, in every mode at the slow and "
                    "fast corners, and groups the failing endpoints by unit and stage.",
        epilog="Seen to fail on a missing partition SPEF and on a truncated records file, see run speed-1.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--build", required=True, help="build folder that holds eq_channel/final and urial_eq/final")
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views for the top")
    parser.add_argument("--sdc-dir", required=True, help="folder of eq_channel.sdc and urial_eq.sdc")
    parser.add_argument("--root-gate", required=True, help="instance name of the partition's root clock gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CELL_CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--reuse", action="store_true", help="read the records of an earlier run, run nothing")
    parser.add_argument("--csv", help="excerpt of the groups table to write as well")
    parser.add_argument("--csv-mode", default="func", help="the one mode of the excerpt")
    parser.add_argument("--label", default="", help="run name for the header of the groups table")
    args = parser.parse_args()
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "speed_study.tcl")

    levels = args.levels.split()
    modes = args.modes.split()
    corners = args.corners.split()
    faults = []
    for name, values, allowed in (("level", levels, LEVELS), ("mode", modes, MODES), ("corner", corners, CELL_CORNERS)):
        for value in values:
            if value not in allowed:
                faults.append(f"unknown {name} {value}")
    for level in levels:
        for corner in corners:
            if corner not in CELL_CORNERS:
                continue
            for paths in inputs(args, level, corner).values():
                for path in paths:
                    if not os.path.isfile(path):
                        faults.append(f"{path} is missing")
    if faults:
        for fault in sorted(set(faults)):
            print(f"  {fault}")
        print("FAIL speed study: inputs missing")
        return 1

    sessions = [(level, mode, corner) for level in levels for mode in modes for corner in corners]
    results = []
    if args.reuse:
        results = [(level, mode, corner, os.path.join(args.out, level, f"{mode}_{corner}"), 0)
                   for level, mode, corner in sessions]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, args, *session) for session in sessions]
            for future in futures:
                level, mode, corner, out, status = future.result()
                print(f"session {level} {mode} {corner}: exit {status}", flush=True)
                results.append((level, mode, corner, out, status))

    studies = {}
    for level, mode, corner, out, status in results:
        try:
            if status != 0:
                raise StudyError(f"{out}: the router exited with {status}, see session.log")
            log = open(os.path.join(out, "session.log")).read()
            errors = [line for line in log.splitlines() if re.match(r"(Error|\[ERROR)", line)]
            if errors:
                raise StudyError(f"{out}: {errors[0]}")
            records = read_records(out)
            paths = {(section, name, side): file for section, name, side, file in records["path"]}
            if not records["end"]:
                raise StudyError(f"{out}: no endpoints")
            if not records["port"] or not records["gate"] or not records["handshake"]:
                raise StudyError(f"{out}: a port, gate or handshake section is empty")
            if not records["sram"] or not records["sram_lead"]:
                raise StudyError(f"{out}: no SRAM")
            if level != "channel" and not records["ready_in"]:
                raise StudyError(f"{out}: no m_axis_tready section")
            study = {
                "out": out, "records": records, "paths": paths,
                "setup": figures(records, "max", SETUP_ROLES), "hold": figures(records, "min", HOLD_ROLES),
                "recovery": figures(records, "max", ("recovery",)), "removal": figures(records, "min", ("removal",)),
                "setup_groups": failing_groups(records, paths, level, "max", SETUP_ROLES, out),
                "hold_groups": failing_groups(records, paths, level, "min", HOLD_ROLES, out),
                "async_groups": failing_groups(records, paths, level, "max", ("recovery",), out)
                + failing_groups(records, paths, level, "min", ("removal",), out),
            }
            for section in ("setup", "hold"):
                if study[section]["count"] == 0:
                    raise StudyError(f"{out}: no {section} endpoints")
            studies[(level, mode, corner)] = study
        except StudyError as error:
            faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL speed study")
        return 1

    lines = write_report(args, studies, levels, modes, corners)
    report = os.path.join(args.out, "tables.rst")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    write_csv(args, studies, os.path.join(args.out, "groups.csv"))
    if args.csv:
        write_csv(args, studies, args.csv, args.csv_mode)
    for level, mode, corner in sessions:
        study = studies[(level, mode, corner)]
        setup, hold = study["setup"], study["hold"]
        print(f"{level:<8} {mode:<8} {corner:<5} setup {number(setup['wns']):>8} ({setup['fails']} failing) "
              f"hold {number(hold['wns']):>8} ({hold['fails']} failing) "
              f"recovery {number(study['recovery']['wns']):>8} removal {number(study['removal']['wns']):>8}")
    print(f"PASS speed study: {len(sessions)} sessions timed, tables in {report}")
    return 0


def write_csv(args, studies, file, mode=None):
    with open(file, "w", newline="") as stream:
        scope = f", mode {mode} only" if mode else ""
        stream.write(f"# Failing endpoint groups of run {args.label or 'speed'}{scope}, generated by "
                     f"scripts/speed_study.py; slacks, arrival and required times in ns\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["level", "mode", "corner", "check", "unit", "stage", "stage_name", "endpoints", "wns", "tns",
                         "worst_start", "worst_end", "arrival", "required", "logic_cells", "cells"])
        for (level, study_mode, corner), study in studies.items():
            if mode and study_mode != mode:
                continue
            for kind in ("setup_groups", "hold_groups", "async_groups"):
                for row in study[kind]:
                    path = row["path"]
                    writer.writerow([level, study_mode, corner, row["role"], row["unit"], row["stage"], row["label"],
                                     row["count"], f"{row['wns']:.3f}", f"{row['tns']:.3f}", short(path["startpoint"]),
                                     short(path["endpoint"]), f"{path['arrival']:.3f}", f"{path['required']:.3f}",
                                     path["depth"], " ".join(cell.replace("sg13g2_", "") for _, cell in path["cells"])])


def write_report(args, studies, levels, modes, corners):
    lines = []

    rows = []
    for (level, mode, corner), study in studies.items():
        setup, hold, recovery, removal = study["setup"], study["hold"], study["recovery"], study["removal"]
        rows.append([level, mode, corner, number(setup["wns"]), number(setup["tns"]), setup["fails"],
                     number(hold["wns"]), number(hold["tns"]), hold["fails"], number(recovery["wns"]),
                     recovery["fails"], number(removal["wns"]), removal["fails"]])
    lines += rst_table("Sessions", ["Level", "Mode", "Corner", "Setup WNS", "TNS", "Fails", "Hold WNS", "TNS",
                                    "Fails", "Recovery", "Fails", "Removal", "Fails"], rows)

    # Failing groups at the slow corner
    for (level, mode, corner), study in studies.items():
        if corner != "slow" or not study["setup_groups"]:
            continue
        groups = merge_channels(study["setup_groups"]) if level == "flat" else study["setup_groups"]
        rows = []
        for row in groups:
            path = row["path"]
            channels = "".join(sorted(row.get("channels", ())))
            # A partition view's pin is clocked at the partition's clock pin, so no skew is shown there.
            view_pin = level == "top" and any(re.match(r"u_chan\d/[^/]+$", short(pin))
                                              for pin in (path["startpoint"], path["endpoint"]))
            skew = "-" if view_pin or not path["capture"] or not path["launch"] else \
                number(path["capture"] + path["crpr"] - path["launch"])
            rows.append([row["unit"], row["stage"], row["label"] or "-", row["count"], number(row["wns"]),
                         number(row["tns"]), register_group(path["startpoint"]), path["depth"], skew]
                        + ([channels] if level == "flat" else []))
        header = ["Unit", "Stage", "Pipeline stage", "Ends", "WNS", "TNS", "Worst path from", "Logic", "Skew"]
        lines += rst_table(f"Failing setup groups, {level}, {mode}, {corner}",
                           header + (["Channels"] if level == "flat" else []), rows)
        lines.append(f"Worst paths of the groups, {level}, {mode}, {corner}::")
        lines.append("")
        for row in groups:
            lines += ["   " + line for line in path_lines(row)]
        lines.append("")

    # Hold and asynchronous checks
    for kind, title in (("hold_groups", "Failing hold groups"), ("async_groups", "Failing recovery and removal groups")):
        for (level, mode, corner), study in studies.items():
            if not study[kind]:
                continue
            rows = [[row["role"], row["unit"], row["stage"], row["count"], number(row["wns"]), number(row["tns"]),
                     short(row["path"]["startpoint"])] for row in study[kind]]
            lines += rst_table(f"{title}, {level}, {mode}, {corner}",
                               ["Check", "Unit", "Stage", "Ends", "WNS", "TNS", "Worst from"], rows)

    # Clears by source
    for (level, mode, corner), study in studies.items():
        if mode != "func":
            continue
        rows = []
        for source, checks in sorted(clear_sources(study["records"]).items()):
            recovery = checks.get("recovery", [0, None, 0])
            removal = checks.get("removal", [0, None, 0])
            rows.append([source, recovery[0], number(recovery[1]), recovery[2], removal[0], number(removal[1]),
                         removal[2]])
        lines += rst_table(f"Asynchronous clears by source, {level}, {mode}, {corner}",
                           ["Source", "Recovery ends", "Worst", "Fails", "Removal ends", "Worst", "Fails"], rows)

    # SRAMs
    for level in levels:
        rows = []
        for mode in modes:
            if mode != "func":
                continue
            for corner in corners:
                study = studies[(level, mode, corner)]
                leads = {entry[0]: entry for entry in study["records"]["sram_lead"]}
                by_macro = {}
                for name, family, side, count, slack in study["records"]["sram"]:
                    if slack is None:
                        continue
                    entry = by_macro.setdefault(name, {})
                    kind = "read" if family == "read" else "in"
                    key = (kind, side)
                    if key not in entry or slack < entry[key][0]:
                        entry[key] = (slack, family)
                for name, entry in by_macro.items():
                    lead = leads.get(name)
                    rows.append([name.replace("g_macro.u_macro", "macro"), corner,
                                 number(lead[2]) if lead else "n/a", number(lead[4]) if lead else "n/a",
                                 number(entry.get(("read", "max"), (None,))[0]),
                                 number(entry.get(("read", "min"), (None,))[0]),
                                 "{} {}".format(number(entry.get(("in", "max"), (None, ""))[0]),
                                                entry.get(("in", "max"), (None, ""))[1]),
                                 "{} {}".format(number(entry.get(("in", "min"), (None, ""))[0]),
                                                entry.get(("in", "min"), (None, ""))[1])])
        if rows:
            lines += rst_table(f"SRAMs, {level}, func", ["Macro", "Corner", "Lead min", "Lead max", "Read setup",
                                                          "Read hold", "Worst input setup", "Worst input hold"], rows)

    # Ports
    for level in levels:
        rows = []
        for mode in modes:
            for corner in corners:
                study = studies[(level, mode, corner)]
                for group, direction, side, count, slack in study["records"]["port"]:
                    if side == "max" and corner == "slow" or side == "min" and corner == "fast":
                        rows.append([mode, corner, group, direction, "setup" if side == "max" else "hold", count,
                                     number(slack)])
        lines += rst_table(f"Port groups, {level}", ["Mode", "Corner", "Group", "Dir", "Check", "Ends", "Worst"], rows)

    # Ready signals
    for level in levels:
        if level == "channel":
            continue
        rows = []
        for mode in modes:
            for corner in corners:
                study = studies[(level, mode, corner)]
                ports = {(entry[0], entry[2]): entry for entry in study["records"]["port"]}
                out = ports.get(("s_axis_tready", "max"))
                for side, count, slack, flops in study["records"]["ready_in"]:
                    if side != "max":
                        continue
                    ends = [entry for entry in study["records"]["ready_end"] if entry[0] == "max"]
                    path_file = study["paths"].get(("port", "m_axis_tready", "max"))
                    depth = read_path(study["out"], path_file)["depth"] if path_file else "n/a"
                    rows.append([mode, corner, number(out[4]) if out else "n/a", count, flops, number(slack), depth,
                                 len({entry[1] for entry in ends if entry[3] < 0})])
        lines += rst_table(f"Ready signals, {level}", ["Mode", "Corner", "s_axis_tready", "m_axis_tready ends",
                                                       "Flops", "Worst", "Logic", "Failing groups"], rows)

    # Root gate enables
    for level in levels:
        rows = []
        for mode in modes:
            for corner in corners:
                for partition, enable, through, side, slack in studies[(level, mode, corner)]["records"]["gate"]:
                    if side == "max" and corner == "slow" or side == "min" and corner == "fast":
                        rows.append([mode, corner, partition or "eq_channel", short(enable), through,
                                     "setup" if side == "max" else "hold", number(slack)])
        lines += rst_table(f"Root gate enables, {level}", ["Mode", "Corner", "Partition", "Register", "Through",
                                                            "Check", "Slack"], rows)

    # Handshake clears
    for level in levels:
        rows = []
        for mode in ("func", "mbist"):
            for corner in corners:
                if (level, mode, corner) not in studies:
                    continue
                worst = {}
                for port, register, pin, side, slack in studies[(level, mode, corner)]["records"]["handshake"]:
                    if slack is None:
                        continue
                    key = (port, side)
                    entry = worst.setdefault(key, [0, None, ""])
                    entry[0] += 1
                    if entry[1] is None or slack < entry[1]:
                        entry[1], entry[2] = slack, register
                for (port, side), (count, slack, register) in sorted(worst.items()):
                    rows.append([mode, corner, port, "recovery" if side == "max" else "removal", count // 1,
                                 number(slack), short(register)])
        lines += rst_table(f"Stream handshake clears, {level}", ["Mode", "Corner", "Port", "Check", "Registers",
                                                                  "Worst", "Register"], rows)
    return lines


if __name__ == "__main__":
    sys.exit(main())
