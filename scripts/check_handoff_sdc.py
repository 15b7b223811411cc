#!/usr/bin/env python3
# ==========================================================================
# check_handoff_sdc.py
# Hand-off SDC port slacks against the committed SDC
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys
import time

from handoff_sdc import HandoffError, MODES, add_level_options, levels_from, run_session

# Slacks are read at 1 fs and printed at 1 ps. Two figures are equal when
# their difference prints as 0.000 ns.
PRECISION = 0.0005

# Port groups by level as (group, direction, name patterns); the first
# group that matches a port takes it.
GROUPS = {
    "urial_eq": [
        ("stream inputs", "input", ["s_axis_*", "m_axis_tready"]),
        ("stream outputs", "output", ["m_axis_*", "s_axis_tready"]),
        ("APB inputs", "input", ["apb_p*"]),
        ("APB outputs", "output", ["apb_p*"]),
        ("BIST status", "output", ["mbist_done", "mbist_fail"]),
        ("mbist_en", "input", ["mbist_en"]),
        ("resets", "input", ["core_rst_n", "apb_rst_n"]),
        ("scan_en", "input", ["scan_en"]),
        ("scan_in", "input", ["scan_in*"]),
        ("scan_out", "output", ["scan_out*"]),
        ("test_mode", "input", ["test_mode"]),
        ("clocks", "input", ["core_clk", "apb_clk"]),
        ("supplies", None, ["VDD", "VSS"]),
    ],
    "eq_channel": [
        ("segment inputs", "input", ["seg_*", "wake"]),
        ("segment ready", "output", ["seg_ready"]),
        ("sample credit", "input", ["smp_credit"]),
        ("sample outputs", "output", ["smp_*", "busy"]),
        ("config inputs", "input", ["cfg_*"]),
        ("config outputs", "output", ["cfg_*"]),
        ("BIST inputs", "input", ["bist_*"]),
        ("BIST fail flags", "output", ["bist_fail*"]),
        ("resets", "input", ["core_rst_n", "func_rst_n"]),
        ("scan_en", "input", ["scan_en"]),
        ("scan_in", "input", ["scan_in*"]),
        ("scan_out", "output", ["scan_out*"]),
        ("test_mode", "input", ["test_mode"]),
        ("clocks", "input", ["core_clk"]),
        ("supplies", None, ["VDD", "VSS"]),
    ],
}

SLACK = r"(-?\d+\.\d+(?:e[-+]?\d+)?|none)"
MISMATCH = re.compile(r"not found|matches nothing|no objects|ignored|unknown", re.I)


class Session:
    def __init__(self):
        self.ports = {}
        self.worst = None
        self.messages = []
        self.procedure = None
        self.done = False
        self.faults = []


def parse(text):
    """Figures of one session log; a record line that does not parse is a
    fault."""
    session = Session()
    for line in text.splitlines():
        word = line.split(" ", 1)[0]
        if word == "SDC":
            session.messages.append(line[4:].strip())
            if re.search(r"ERROR|^SDC error:", line):
                session.faults.append(f"read_sdc: {line[4:].strip()}")
        elif word == "PROCEDURE":
            match = re.fullmatch(r"PROCEDURE (loaded|absent)", line)
            session.procedure = match.group(1) if match else None
            if match is None:
                session.faults.append(f"unparsed line: {line}")
        elif word == "WORST":
            match = re.fullmatch(rf"WORST setup {SLACK} hold {SLACK}", line)
            if match is None:
                session.faults.append(f"unparsed line: {line}")
            else:
                session.worst = tuple(number(value) for value in match.groups())
        elif word == "PORT":
            match = re.fullmatch(rf"PORT (\S+) (\S+) {SLACK} {SLACK}", line)
            if match is None:
                session.faults.append(f"unparsed line: {line}")
            else:
                name, direction, setup, hold = match.groups()
                if name in session.ports:
                    session.faults.append(f"{name} reported twice")
                session.ports[name] = (direction, number(setup), number(hold))
        elif word == "DONE":
            session.done = line == "DONE"
            if not session.done:
                session.faults.append(f"unparsed line: {line}")
    if not session.done:
        session.faults.append("the session ended early")
    elif session.worst is None:
        session.faults.append("no worst slack")
    elif not session.ports:
        session.faults.append("no port slacks")
    return session


def number(text):
    return None if text == "none" else float(text)


def group_of(level, name, direction):
    for group, wanted, patterns in GROUPS.get(level, []):
        if (wanted is None or wanted == direction) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def differs(committed, handoff):
    if committed is None or handoff is None:
        return committed is not handoff
    return abs(handoff - committed) >= PRECISION


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def difference(committed, handoff):
    if committed is None and handoff is None:
        return "-"
    if committed is None or handoff is None:
        return "missing"
    return f"{handoff - committed:+.3f}"


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def compare(level, mode, corner, committed, handoff, rows, spread, faults):
    where = f"{level} {mode} {corner}"
    for check, index in (("setup", 0), ("hold", 1)):
        before, after = committed.worst[index], handoff.worst[index]
        rows.append((level, mode, corner, "design", check, 0, before, after))
        if before is not None and after is not None:
            spread.append(abs(after - before))
        if differs(before, after):
            faults.append(f"{where} design {check}: committed {shown(before)}, hand-off {shown(after)}")

    groups = {}
    for name in sorted(set(committed.ports) | set(handoff.ports)):
        if name not in handoff.ports:
            faults.append(f"{where} {name}: missing from the hand-off session")
            continue
        if name not in committed.ports:
            faults.append(f"{where} {name}: missing from the committed session")
            continue
        direction, *before = committed.ports[name]
        other, *after = handoff.ports[name]
        if direction != other:
            faults.append(f"{where} {name}: {direction} with the committed SDC, {other} with the hand-off SDC")
        group = group_of(level, name, direction)
        if group is None:
            faults.append(f"{where} {name}: {direction} port in no group")
            group = "no group"
        groups.setdefault(group, []).append((before, after))
        for check, index in (("setup", 0), ("hold", 1)):
            if before[index] is not None and after[index] is not None:
                spread.append(abs(after[index] - before[index]))
            if differs(before[index], after[index]):
                faults.append(f"{where} {name} {check}: committed {shown(before[index])}, "
                              f"hand-off {shown(after[index])} ({difference(before[index], after[index])} ns)")

    order = [group for group, _, _ in GROUPS.get(level, [])] + ["no group"]
    for group in sorted(groups, key=order.index):
        for check, index in (("setup", 0), ("hold", 1)):
            before = worst(pair[0][index] for pair in groups[group])
            after = worst(pair[1][index] for pair in groups[group])
            rows.append((level, mode, corner, group, check, len(groups[group]), before, after))


def messages(level, mode, corner, committed, handoff, notes, faults):
    """The hand-off SDC may add no message to those of the committed one."""
    where = f"{level} {mode} {corner}"
    for text in committed.messages + handoff.messages:
        if MISMATCH.search(text):
            faults.append(f"{where}: read_sdc says {text}")
    for text in handoff.messages:
        if text not in committed.messages:
            faults.append(f"{where}: only the hand-off SDC gives {text}")
    for text in committed.messages:
        if re.search(r"WARNING|ERROR", text):
            reader = "both SDCs give" if text in handoff.messages else "only the committed SDC gives"
            notes.add(f"{level} {mode}: {reader} {text}")


def constraints_as_read(path):
    lines = [line.rstrip() for line in open(path) if line.strip() and not line.startswith("#")]
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Times each level in every mode and corner with its committed SDC and with the hand-off SDC, "
                    "and compares the worst setup and hold slack of every port and of the design.",
        epilog="Seen to fail: make check-handoff-sdc HANDOFF_SDC_FILES=FOLDER, with FOLDER a copy of the hand-off "
               "SDCs in which each reference pin was replaced by the mean clock latency of its corner, or in which "
               "the slow files name the fast corner's pin.")
    add_level_options(parser)
    parser.add_argument("--handoff", required=True, help="folder that holds LEVEL/LEVEL_MODE_CORNER.sdc")
    parser.add_argument("--out", required=True, help="folder of the report and the session logs")
    args = parser.parse_args()
    modes = args.mode or list(MODES)

    try:
        levels = levels_from(args)
    except HandoffError as error:
        print(f"  {error}")
        print("FAIL hand-off SDC check: inputs missing")
        return 1

    faults = []
    notes = set()
    rows = []
    spread = []
    logs = os.path.join(args.out, "sessions")
    start = time.monotonic()
    print(f"{'Level':<11} {'Mode':<8} {'Corner':<6} {'Setup committed':>16} {'hand-off':>9} "
          f"{'Hold committed':>15} {'hand-off':>9} {'Ports':>6}  (ns)")
    for level in levels:
        for mode in modes:
            for corner in level.corners:
                stem = f"{level.name}_{mode}_{corner}"
                handoff_sdc = os.path.join(args.handoff, level.name, f"{stem}.sdc")
                if not os.path.isfile(handoff_sdc):
                    faults.append(f"{stem}: {handoff_sdc} is missing")
                    continue
                sessions = {}
                for role, sdc, session_mode, procedure in (("committed", level.sdc, mode, "loaded"),
                                                           ("handoff", handoff_sdc, "", "absent")):
                    written = os.path.join(logs, f"{stem}_{role}.sdc")
                    log = os.path.join(logs, f"{stem}_{role}.log")
                    status, text = run_session(args.router, level, corner, sdc, session_mode, written, log, True)
                    session = parse(text)
                    if status:
                        session.faults.append(f"exit status {status}")
                    if session.done and session.procedure != procedure:
                        session.faults.append(f"procedure file {session.procedure}, expected {procedure}")
                    for fault in session.faults:
                        faults.append(f"{stem} {role}: {fault}, see {log}")
                    sessions[role] = (session, written)
                committed, committed_sdc = sessions["committed"]
                handoff, handoff_written = sessions["handoff"]
                if committed.faults or handoff.faults:
                    continue

                before = len(faults)
                compare(level.name, mode, corner, committed, handoff, rows, spread, faults)
                messages(level.name, mode, corner, committed, handoff, notes, faults)
                if constraints_as_read(committed_sdc) != constraints_as_read(handoff_written):
                    faults.append(f"{stem}: the constraints as read differ, compare {committed_sdc} "
                                  f"with {handoff_written}")
                print(f"{level.name:<11} {mode:<8} {corner:<6} {shown(committed.worst[0]):>16} "
                      f"{shown(handoff.worst[0]):>9} {shown(committed.worst[1]):>15} {shown(handoff.worst[1]):>9} "
                      f"{len(committed.ports):>6}  {'equal' if len(faults) == before else 'DIFFERENT'}")
    seconds = time.monotonic() - start

    # Report
    lines = [f"{'Level':<11} {'Mode':<8} {'Corner':<6} {'Group':<16} {'Check':<6} {'Ports':>5} "
             f"{'Committed':>10} {'Hand-off':>10} {'Difference':>10}"]
    for level, mode, corner, group, check, count, before, after in rows:
        lines.append(f"{level:<11} {mode:<8} {corner:<6} {group:<16} {check:<6} {count or '':>5} "
                     f"{shown(before):>10} {shown(after):>10} {difference(before, after):>10}")
    lines.append("")
    lines.append(f"Slacks in ns, read at 1 fs and equal when they differ by less than {PRECISION * 1000:.1f} ps.")
    lines.append(f"Largest difference of a port or the design: {max(spread, default=0.0):.6f} ns")
    lines += sorted(f"note: {note}" for note in notes)
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"{len(rows)} rows, {seconds:.0f} s")
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for note in sorted(notes):
        print(f"note: {note}")
    print(f"largest difference of a port or the design: {max(spread, default=0.0):.6f} ns")
    print(f"report: {report}, {seconds:.0f} s")
    if faults or not rows:
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  ... {len(faults) - 40} more in the report")
        print(f"FAIL hand-off SDC check: {len(faults)} faults")
        return 1
    print(f"PASS hand-off SDC check: every port's setup and hold slack equal to 1 ps in {len(modes)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
