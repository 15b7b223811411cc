#!/usr/bin/env python3
# ==========================================================================
# handoff_sdc.py
# Plain hand-off SDC of each level, mode and corner
# ==========================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tkinter

MODES = ("func", "shift", "capture", "mbist")
PROCEDURE = "/opt/signoff/sdc.tcl"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
WIDTH = 100

SDC_COMMANDS = (
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition", "set_load",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_timing_derate",
)
OBJECT_COMMANDS = (
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_nets", "get_pins", "get_ports",
)


OBJECT_STUB = r"""proc NAME args {
    if {[llength $args] > 1 || [string match -* [lindex $args 0]]} {
        error "NAME $args: options are not resolved"
    }
    if {![llength $args]} {
        return "\[NAME\]"
    }
    return "\[NAME {[join [lindex $args 0]]}\]"
}"""
EXCEPTIONS = ("set_case_analysis", "set_clock_groups", "set_disable_timing", "set_false_path", "set_max_delay",
              "set_min_delay", "set_multicycle_path")


class HandoffError(Exception):
    pass


# --------------------------------------------------------------------------
# Levels and sessions
# --------------------------------------------------------------------------

class Level:
    def __init__(self, name, sdc, database):
        self.name = name
        self.sdc = sdc
        self.database = database
        self.corners = {}


def levels_from(args):
    """Levels from --level NAME SDC DB and --corner LEVEL CORNER SPEF LIB..."""
    levels = {}
    for name, sdc, database in args.level:
        levels[name] = Level(name, sdc, database)
    for entry in args.corner:
        if len(entry) < 4 or entry[0] not in levels:
            raise HandoffError(f"--corner {' '.join(entry)}: not LEVEL CORNER SPEF LIB... of a given level")
        name, corner, spef, *libraries = entry
        levels[name].corners[corner] = (spef, libraries)
    faults = []
    for level in levels.values():
        if not level.corners:
            faults.append(f"{level.name}: no corner given")
        for path in [level.sdc, level.database] + [file for spef, libraries in level.corners.values()
                                                   for file in [spef] + libraries]:
            if not os.path.isfile(path):
                faults.append(f"{level.name}: {path} is missing")
    if faults:
        raise HandoffError("; ".join(faults))
    return list(levels.values())


def add_level_options(parser):
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--level", action="append", nargs=3, default=[], metavar=("NAME", "SDC", "DB"),
                        help="level, its committed SDC and its final database")
    parser.add_argument("--corner", action="append", nargs="+", default=[], metavar="LEVEL CORNER SPEF LIB",
                        help="a level's parasitics and libraries at one corner")
    parser.add_argument("--mode", action="append", default=[], choices=MODES,
                        help="mode to cover; every mode if none is given")


def run_session(router, level, corner, sdc, mode, written, log, slacks):
    """One router session on the final layout; mode is empty for a hand-off
    SDC. Returns the exit status and the log text."""
    spef, libraries = level.corners[corner]
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libraries), HANDOFF_DB=level.database,
                       HANDOFF_SPEF=spef, HANDOFF_SDC=sdc, HANDOFF_MODE=mode, HANDOFF_WRITTEN=written,
                       HANDOFF_SLACKS="1" if slacks else "0")
    environment.pop("SIGNOFF_MODE", None)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    for path in (log, written):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(router) + ["-log", log, SESSION]
    status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    return status, open(log).read() if os.path.isfile(log) else ""


def reference_pins(written):
    """Clock and reference pin of every port delay in a write_sdc file."""
    pins = {}
    bare = set()
    for line in open(written):
        if not re.match(r"set_(input|output)_delay\s", line):
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
        if clock is None:
            continue
        if pin is None:
            bare.add(clock.group(1))
        else:
            pins.setdefault(clock.group(1), set()).add(pin.group(1))
    return pins, bare


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_state(path):
    """Commit of the work tree and whether the file differs from it."""
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "no commit", "outside git"
    diff = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path], capture_output=True)
    return head.stdout.strip(), "modified in the work tree" if diff.returncode else "as committed"


# --------------------------------------------------------------------------
# Resolution of the committed SDC
# --------------------------------------------------------------------------

def resolve(sdc, mode, pins):
    """Commands of the committed SDC in one mode, as (line, name, words),
    with each reference pin from pins."""
    interpreter = tkinter.Tcl()
    calls = []
    faults = []

    def record(line, name, *words):
        calls.append((int(line), name, list(words)))

    def at_mean_arrival(clock):
        if clock not in pins:
            faults.append(f"no reference pin of {clock}")
            return f"-clock {clock}"
        return f"-clock {clock} -reference_pin {{[get_pins {{{pins[clock]}}}]}}"

    def refuse(name):
        def command(*words):
            raise HandoffError(f"{name} {' '.join(words)}: gives a number of one session, not a constraint")
        return command

    interpreter.createcommand("record", record)
    interpreter.createcommand("at_mean_arrival", at_mean_arrival)
    interpreter.createcommand("mean_clock_arrival", refuse("mean_clock_arrival"))
    for name in SDC_COMMANDS:
        interpreter.eval(f"proc {name} args {{ record [dict get [info frame -1] line] {name} {{*}}$args }}")

    # Objects stay as the text that finds them.
    for name in OBJECT_COMMANDS:
        interpreter.eval(OBJECT_STUB.replace("NAME", name))

    # The procedure file is the only other file the SDC may source.
    interpreter.eval("rename source real_source")
    interpreter.eval(f"""proc source {{file}} {{
        if {{[file normalize $file] ne "{PROCEDURE}"}} {{ error "source $file: only {PROCEDURE} is known" }}
    }}""")
    interpreter.setvar("::SIGNOFF_MODE", mode)
    interpreter.setvar("::clock_tree_built", "1")
    try:
        interpreter.call("real_source", sdc)
    except (tkinter.TclError, HandoffError) as error:
        raise HandoffError(f"{sdc} in {mode}: {error}")
    if faults:
        raise HandoffError(f"{sdc} in {mode}: {'; '.join(faults)}")
    return calls


def notes_of(sdc):
    """Section title of each line, and the comment that opens each block of
    lines, as {first line of the block: (last line, comment lines)}."""
    lines = open(sdc).read().split("\n")
    titles = {}
    title = ""
    blocks = {}
    number = 0
    while number < len(lines):
        text = lines[number].strip()
        if re.match(r"#\s*-{10,}$", text) and number + 2 < len(lines) \
                and re.match(r"#\s*-{10,}$", lines[number + 2].strip()):
            title = lines[number + 1].strip().lstrip("#").strip()
            for skipped in range(3):
                titles[number + 1 + skipped] = title
            number += 3
            continue
        titles[number + 1] = title
        if text.startswith("#") and not re.match(r"#\s*=+$", text):
            start = number
            comment = []
            while number < len(lines) and lines[number].strip().startswith("#"):
                comment.append(lines[number].strip().lstrip("#").strip())
                titles[number + 1] = title
                number += 1
            end = number
            while end < len(lines) and lines[end].strip():
                titles[end + 1] = title
                end += 1
            if end > number:
                blocks[number + 1] = (end, comment)
            number = max(end, start + 1)
            continue
        number += 1
    return titles, blocks


# --------------------------------------------------------------------------
# Writing
# --------------------------------------------------------------------------

def word_text(word):
    if word.startswith("[") and word.endswith("]"):
        return word
    if re.fullmatch(r"-?\d+\.\d{7,}", word):
        return repr(round(float(word), 6))
    if word == "" or re.search(r"[\s;$\[\]{}\"\\]", word):
        return "{" + word + "}"
    return word


def wrapped(words):
    """One command, broken at spaces with a backslash where it is long."""
    text = " ".join(words)
    if len(text) <= WIDTH:
        return [text]
    lines = []
    line = ""
    for piece in text.split(" "):
        if line and len(line) + 1 + len(piece) > WIDTH - 2:
            lines.append(line + " \\")
            line = "    " + piece
        else:
            line = f"{line} {piece}" if line else piece
    lines.append(line)
    return lines


def comment_lines(text, width=WIDTH - 2):
    lines = []
    line = "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "#"
        line += " " + word
    lines.append(line)
    return lines


def rule_title(title):
    return ["# " + "-" * 74, f"# {title}", "# " + "-" * 74]


def write_handoff(path, level, mode, corner, calls, titles, blocks, origin):
    name = os.path.basename(path)
    lines = ["# " + "=" * 74, f"# {name}", f"# Hand-off constraints of {level.name}, {mode} mode, {corner} corner",
             "# " + "=" * 74, ""]
    commit, state = origin["state"]
    lines += comment_lines(
        f"Written by scripts/handoff_sdc.py from {level.sdc} ({state} at commit {commit}, md5 {origin['sdc']}) "
        f"on {level.database} (md5 {origin['db']}) with the {corner} parasitics "
        f"{os.path.basename(level.corners[corner][0])} (md5 {origin['spef']}).")
    lines.append("")
    lines += comment_lines(
        f"The {mode} mode is resolved, with the clock tree built. Each port budget counts from the register clock "
        f"pin that {os.path.basename(level.sdc)} picks at the mean clock arrival of the {corner} corner. "
        f"That pin differs between corners, so each corner has its own file.")
    for clock, pin in sorted(origin["pins"].items()):
        lines.append(f"#   {clock:<10} {pin}")

    section = None
    noted = set()
    for line_number, command, words in calls:
        title = titles.get(line_number, "")
        if title != section:
            lines += [""] + rule_title(title or "Constraints") + [""]
            section = title
        # One-line labels are kept, and longer comments only as the reason
        # for an exception.
        for start, (end, comment) in blocks.items():
            if start <= line_number <= end and start not in noted:
                noted.add(start)
                if len(comment) == 1 or command in EXCEPTIONS:
                    if lines[-1] != "":
                        lines.append("")
                    lines += comment_lines(" ".join(comment))
        lines += wrapped([command] + [word_text(word) for word in words])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Writes LEVEL_MODE_CORNER.sdc, the committed SDC of one mode with the reference pins that it "
                    "picks on the final layout at that corner, readable without the procedure file.")
    add_level_options(parser)
    parser.add_argument("--out", required=True, help="hand-off folder; each level's files go into LEVEL/")
    parser.add_argument("--work", required=True, help="folder of the session logs and the pin table")
    args = parser.parse_args()
    modes = args.mode or list(MODES)

    try:
        levels = levels_from(args)
    except HandoffError as error:
        print(f"  {error}")
        print("FAIL hand-off SDC: inputs missing")
        return 1

    faults = []
    table = []
    for level in levels:
        titles, blocks = notes_of(level.sdc)
        origin = {"state": source_state(level.sdc), "sdc": md5(level.sdc), "db": md5(level.database)}
        os.makedirs(os.path.join(args.out, level.name), exist_ok=True)
        for corner in level.corners:
            origin["spef"] = md5(level.corners[corner][0])
            for mode in modes:
                stem = f"{level.name}_{mode}_{corner}"
                target = os.path.join(args.out, level.name, f"{stem}.sdc")
                if os.path.exists(target):
                    os.remove(target)
                written = os.path.join(args.work, f"{stem}_committed.sdc")
                log = os.path.join(args.work, f"{stem}_committed.log")
                status, text = run_session(args.router, level, corner, level.sdc, mode, written, log, False)
                if status or not re.search(r"^DONE$", text, re.M) or not os.path.isfile(written):
                    faults.append(f"{stem}: the committed SDC was not read, see {log}")
                    continue
                pins, bare = reference_pins(written)
                if bare:
                    faults.append(f"{stem}: port delays on {', '.join(sorted(bare))} have no reference pin")
                many = [clock for clock, found in pins.items() if len(found) != 1]
                if many:
                    faults.append(f"{stem}: more than one reference pin on {', '.join(many)}")
                    continue
                origin["pins"] = {clock: next(iter(found)) for clock, found in pins.items()}
                for clock, pin in sorted(origin["pins"].items()):
                    table.append((level.name, mode, corner, clock, pin))
                try:
                    calls = resolve(level.sdc, mode, origin["pins"])
                except HandoffError as error:
                    faults.append(f"{stem}: {error}")
                    continue
                write_handoff(target, level, mode, corner, calls, titles, blocks, origin)

    # Pins by corner
    lines = [f"{'Level':<11} {'Mode':<8} {'Corner':<6} {'Clock':<8} Reference pin"]
    lines += [f"{level:<11} {mode:<8} {corner:<6} {clock:<8} {pin}" for level, mode, corner, clock, pin in table]
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "reference_pins.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    picks = {}
    for level, mode, corner, clock, pin in table:
        picks.setdefault((level, clock), {}).setdefault(corner, set()).add(pin)
    for (level, clock), corners in sorted(picks.items()):
        pins = set().union(*corners.values())
        if any(len(found) > 1 for found in corners.values()):
            print(f"note: {level} {clock}: the pick changes with the mode")
        if len(pins) > 1:
            print(f"note: {level} {clock}: {len(pins)} different pins at {len(corners)} corners")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL hand-off SDC: {len(faults)} faults")
        return 1
    count = sum(len(level.corners) for level in levels) * len(modes)
    print(f"PASS hand-off SDC: {count} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
