#!/usr/bin/env python3
# ==========================================================================
# gls_classes.py
# Violation classes of the delayed simulations
# ==========================================================================

import argparse
import bisect
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import KIT_REF, CheckError, read_netlist  # noqa: E402

KIT_CELLS = os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
DEFAULT_SCOPE = "urial_eq_tb.dut.u_netlist"

REGISTER = re.compile(r"(?P<register>.+)\$_[A-Z]+_[A-Z0-9]+_")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
SRAM = re.compile(r"RM_IHPSG13\w*")
CLEAR_PINS = ("RESET_B", "SET_B")
DATA_PINS = {"D", "SCD", "SCE"}

SETUP_HOLD = {"$setup", "$hold", "$setuphold"}
RECOVERY_REMOVAL = {"$recovery", "$removal", "$recrem"}
SYNCHRONIZER_CHECKS = SETUP_HOLD | RECOVERY_REMOVAL

REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
LIST_HEADER = ["instance", "kind", "stage", "clock", "reset_value", "source"]
CLASSES = ("crossing", "reset assertion", "contained", "outside")


class InputError(Exception):
    pass


def fail(message, status=1):
    print(f"FAIL {message}")
    sys.exit(status)


# --------------------------------------------------------------------------
# Kit cell models
# --------------------------------------------------------------------------

SPECIFY_CHECK = re.compile(r"(\$\w+)\s*\(\s*(?:posedge|negedge)?\s*(\w+)\s*,\s*(?:posedge|negedge)?\s*(\w+)")


def kit_cells(path):
    """Pins and timing checks of every kit cell model."""
    if not os.path.isfile(path):
        raise InputError(f"cell models {path} are missing")
    text = re.sub(r"//[^\n]*", " ", open(path).read())
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        outputs, inputs = set(), set()
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            target = outputs if direction == "output" else inputs
            target.update(word.strip() for word in names.split(",") if word.strip())
        checks = [(kind, reference, data) for kind, reference, data in SPECIFY_CHECK.findall(body)
                  if kind in ("$setuphold", "$setup", "$hold", "$recrem", "$recovery", "$removal")]
        cells[name] = {"outputs": outputs, "inputs": inputs, "checks": checks,
                       "clears": [pin for pin in CLEAR_PINS if pin in inputs]}
    if not cells:
        raise InputError(f"no cell module found in {path}")
    return cells


def data_checks_only(cell):
    """True where every setup and hold check of the cell is on a data,
    scan-data or scan-enable pin."""
    pairs = [(reference, data) for kind, reference, data in cell["checks"] if kind in SETUP_HOLD]
    return bool(pairs) and all(data in DATA_PINS and reference not in CLEAR_PINS for reference, data in pairs)


# --------------------------------------------------------------------------
# Crossing list
# --------------------------------------------------------------------------

class Design:
    """The top's netlist with its partitions, enough to follow a register's
    output to its loads and a clock pin back to its port."""

    def __init__(self, top_path, channel_path, cells):
        self.cells = cells
        self.modules = read_netlist(top_path)
        channel = read_netlist(channel_path)
        for name, module in channel.items():
            self.modules.setdefault(name, module)
        tops = [name for name in self.modules
                if not any(master == name for module in self.modules.values() for master, _, _ in module.instances)]
        if len(tops) != 1:
            raise CheckError(f"expected one top module in {top_path} and {channel_path}, found {tops}")
        self.top = tops[0]
        self.views = {}

    def view(self, module_name):
        if module_name in self.views:
            return self.views[module_name]
        module = self.modules[module_name]
        drivers, loads, aliases = {}, {}, {}
        for target, source in module.assigns:
            aliases[target] = source
        for master, name, pins in module.instances:
            if master in self.cells:
                outputs = self.cells[master]["outputs"]
            elif master in self.modules:
                outputs = {port for port, (direction, _) in self.modules[master].ports.items()
                           if direction == "output"}
            else:
                outputs = set()
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in outputs:
                        drivers[bit] = (master, name, pin, pins)
                    else:
                        loads.setdefault(bit, []).append((master, name, pin, pins))
        inputs = set()
        for port, (direction, span) in module.ports.items():
            if direction != "input":
                continue
            if span is None:
                inputs.add(port)
            else:
                high, low = span
                step = -1 if high >= low else 1
                inputs.update(f"{port}[{bit}]" for bit in range(high, low + step, step))
        self.views[module_name] = (drivers, loads, aliases, inputs)
        return self.views[module_name]

    def flops(self, module_name):
        return [(master, name, pins) for master, name, pins in self.modules[module_name].instances
                if master in self.cells and "CLK" in self.cells[master]["inputs"]
                and "Q" in self.cells[master]["outputs"]]

    def resolve(self, register):
        """Flop instances of an RTL register name, as (module, path, master,
        pins). A name may start with partition instances (u_chan0.x)."""
        module_name, prefix, rest = self.top, "", register
        while True:
            instances = {name: master for master, name, _ in self.modules[module_name].instances
                         if master in self.modules}
            head = rest.split(".", 1)
            if len(head) == 2 and head[0] in instances:
                module_name, prefix, rest = instances[head[0]], prefix + head[0] + "/", head[1]
                continue
            break
        found = []
        for master, name, pins in self.flops(module_name):
            match = REGISTER.fullmatch(name)
            base = match.group("register") if match else name
            if base == rest or re.fullmatch(re.escape(rest) + r"\[\d+\]", base):
                found.append((module_name, prefix + name, master, pins))
        return found

    def source(self, module_name, net):
        """The net behind buffers and inverters, with the number of
        inversions, and the driver there."""
        drivers, _, aliases, _ = self.view(module_name)
        inversions = 0
        for _ in range(10000):
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if driver and PASS_THROUGH.fullmatch(driver[0]):
                inversions += driver[0].startswith(("sg13g2_inv", "sg13g2_clkinv"))
                net = driver[3]["A"][0]
                continue
            return net, inversions, driver
        raise CheckError(f"loop of buffers at {net} in {module_name}")

    def clock(self, module_name, pins):
        """Input port of the module that reaches a flop's CLK pin through
        buffers and clock gates."""
        net = pins["CLK"][0]
        for _ in range(1000):
            net, _, driver = self.source(module_name, net)
            if driver is None:
                _, _, _, inputs = self.view(module_name)
                return net if net in inputs else None
            if CLOCK_GATE.fullmatch(driver[0]):
                net = driver[3]["CLK"][0]
                continue
            return None
        return None

    def data_loads(self, module_name, net):
        """Flops whose D pin the net reaches through buffers and inverters."""
        _, loads, aliases, _ = self.view(module_name)
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            queue += [target for target, source in aliases.items() if source == net]
            for master, name, pin, pins in loads.get(net, []):
                if PASS_THROUGH.fullmatch(master) and pin == "A":
                    queue += [bit for output, bits in pins.items() if output != "A" for bit in bits]
                elif pin == "D" and master in self.cells and "CLK" in self.cells[master]["inputs"]:
                    found.append((master, name, pins))
        return found


def reset_value(cells, master, path):
    clears = cells[master]["clears"]
    if clears == ["RESET_B"]:
        return 0
    if clears == ["SET_B"]:
        return 1
    raise CheckError(f"{path} ({master}) has no single clear or preset, so its reset value is not known")


def derive_crossings(config_path, top_path, channel_path, kit_path):
    cells = kit_cells(kit_path)
    if not os.path.isfile(config_path):
        raise CheckError(f"sign-off configuration {config_path} is missing")
    with open(config_path, "rb") as handle:
        entries = tomllib.load(handle).get("crossing", [])
    if not entries:
        raise CheckError(f"{config_path} has no [[crossing]] entry")
    design = Design(top_path, channel_path, cells)
    rows = []
    notes = []

    def single(register):
        found = design.resolve(register)
        if len(found) != 1:
            raise CheckError(f"crossing target {register} maps to {len(found)} flops in the netlist, not one")
        return found[0]

    for entry in entries:
        scheme = entry.get("scheme")
        sources = entry.get("from", [])
        targets = entry.get("to", [])
        if scheme == "reset":
            if not targets:
                raise CheckError(f"reset crossing from {sources} names no stage")
            stages = [single(register) for register in targets]
            for index, (module_name, path, master, pins) in enumerate(stages):
                clock = design.clock(module_name, pins)
                if clock is None:
                    raise CheckError(f"{path} has a clock that does not reach a port of {module_name}")
                cleared, _, _ = design.source(module_name, pins[cells[master]["clears"][0]][0])
                if cleared not in sources:
                    raise CheckError(f"{path} is cleared from {cleared}, not from {sources}")
                if index:
                    driven, _, _ = design.source(module_name, pins["D"][0])
                    if driven != stages[index - 1][3]["Q"][0]:
                        raise CheckError(f"{path} is not driven by the stage before it, {stages[index - 1][1]}")
                rows.append([path, "reset", str(index + 1), clock, str(reset_value(cells, master, path)),
                             ",".join(sources)])
        elif scheme == "synchroniser" and targets:
            for register in targets:
                module_name, path, master, pins = single(register)
                driven, _, _ = design.source(module_name, pins["D"][0])
                if sources and driven not in sources:
                    raise CheckError(f"{path} is driven from {driven}, not from {sources}")
                clock = design.clock(module_name, pins)
                if clock is None:
                    raise CheckError(f"{path} has a clock that does not reach a port of {module_name}")
                rows.append([path, "synchronizer", "1", clock, str(reset_value(cells, master, path)), driven])
        elif scheme == "synchroniser":
            for register in sources:
                found = design.resolve(register)
                if not found:
                    raise CheckError(f"crossing source {register} maps to no flop in the netlist")
                first = []
                for module_name, path, master, pins in found:
                    own = design.clock(module_name, pins)
                    if own is None:
                        raise CheckError(f"{path} has a clock that does not reach a port of {module_name}")
                    prefix = path.rsplit("/", 1)[0] + "/" if "/" in path else ""
                    for load_master, load, load_pins in design.data_loads(module_name, pins["Q"][0]):
                        clock = design.clock(module_name, load_pins)
                        if clock is None or clock == own:
                            continue
                        first.append([prefix + load, "synchronizer", "1", clock,
                                      str(reset_value(cells, load_master, load)), register])
                if not first:
                    raise CheckError(f"crossing source {register} reaches no flop of another clock through "
                                     "buffers and inverters")
                rows += first
        else:
            notes.append(f"{scheme} crossing from {', '.join(sources)}: no synchronizer, no instance")
    seen = set()
    for row in rows:
        if row[0] in seen:
            raise CheckError(f"{row[0]} stands twice in the crossing list")
        seen.add(row[0])
    return rows, notes


def write_list(rows, notes, path, sources):
    with open(path, "w") as handle:
        handle.write("# Crossing list of the delayed simulations, generated by scripts/gls_classes.py\n")
        handle.write(f"# crossings from {' '.join(sources)}\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("\t".join(LIST_HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def read_list(path):
    if not os.path.isfile(path):
        raise InputError(f"crossing list {path} is missing")
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if header is None:
            if words != LIST_HEADER:
                raise InputError(f"{path}:{number}: header {words} is not {LIST_HEADER}")
            header = words
            continue
        if len(words) != len(LIST_HEADER) or words[1] not in ("reset", "synchronizer") \
                or not words[2].isdigit() or words[4] not in ("0", "1"):
            raise InputError(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(LIST_HEADER, words)))
    if header is None:
        raise InputError(f"crossing list {path} has no header")
    return rows


# --------------------------------------------------------------------------
# Generated modules
# --------------------------------------------------------------------------

PLAIN_NAME = re.compile(r"[A-Za-z_]\w*")


def spelled(scope, instance):
    words = []
    for part in instance.split("/"):
        words.append(part if PLAIN_NAME.fullmatch(part) else f"\\{part} ")
    return scope + "." + ".".join(words)


def write_forces(rows, scope, path, list_path):
    lines = [
        "// ==========================================================================",
        f"// {os.path.basename(path)}",
        "// Notifiers of the crossing list's flops held at rest",
        "// ==========================================================================",
        f"// Generated by scripts/gls_classes.py forces from {list_path}; do not edit.",
        "",
        "`timescale 1ps/1ps",
        "",
        "module gls_crossing_forces;",
        "",
    ]
    for row in rows:
        lines.append(f"    initial force {spelled(scope, row['instance'])}.notifier = 1'b0;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_probes(rows, scope, path, list_path):
    lines = [
        "// ==========================================================================",
        f"// {os.path.basename(path)}",
        "// Test mode and the reset synchronizer stages, logged",
        "// ==========================================================================",
        f"// Generated by scripts/gls_classes.py probes from {list_path}; do not edit.",
        "",
        "`timescale 1ps/1ps",
        "",
        "module gls_probes;",
        "",
        f"    gls_level_probe #(.PATH(\"{scope}\"), .PIN(\"test_mode\")) u_test_mode (",
        f"        .value({scope}.test_mode)",
        "    );",
    ]
    stages = [row for row in rows if row["kind"] == "reset"]
    for index, row in enumerate(stages):
        cell = spelled(scope, row["instance"])
        lines += [
            "",
            f"    gls_sync_probe #(.PATH(\"{scope}.{row['instance'].replace('/', '.')}\")) u_stage{index} (",
            f"        .clk     ({cell}.CLK),",
            f"        .reset_b ({cell}.RESET_B),",
            f"        .d       ({cell}.D),",
            f"        .scd     ({cell}.SCD),",
            f"        .sce     ({cell}.SCE)",
            "    );",
        ]
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# --------------------------------------------------------------------------
# Logs and report
# --------------------------------------------------------------------------

INTEGER = re.compile(r"-?\d+")
LOG_LINE = re.compile(r"(\d+) (\S+) (\S+) ([01xzXZ])")


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"timing check report {path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            raise InputError(f"{path}: header {header} is not {REPORT_HEADER}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(REPORT_HEADER) or not all(INTEGER.fullmatch(words[index])
                                                            for index in (0, 4, 5, 6, 7)):
                raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            row = dict(zip(REPORT_HEADER, words))
            for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[key] = int(row[key])
            rows.append(row)
    return rows


class Levels:
    """Value of a logged pin at any time, from its changes."""

    def __init__(self):
        self.times = []
        self.values = []

    def add(self, time, value):
        if self.times and time < self.times[-1]:
            raise InputError(f"log times go back from {self.times[-1]} to {time}")
        self.times.append(time)
        self.values.append(value)

    def at(self, time):
        index = bisect.bisect_right(self.times, time) - 1
        return self.values[index] if index >= 0 else "x"

    def held(self, value, start, end):
        if self.at(start) != value:
            return False
        low = bisect.bisect_right(self.times, start)
        high = bisect.bisect_right(self.times, end)
        return all(self.values[index] == value for index in range(low, high))

    def changes_at(self, time):
        index = bisect.bisect_left(self.times, time)
        return index < len(self.times) and self.times[index] == time


def read_log(path, kind, wanted):
    """Pin levels by (instance, pin) from a clear or sync log, for the
    instances in wanted, and test_mode wherever it is logged."""
    if not os.path.isfile(path):
        raise InputError(f"{kind} log {path} is missing")
    levels = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LOG_LINE.fullmatch(line.rstrip("\n"))
            if match is None:
                raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            time, instance, pin, value = match.groups()
            if pin == "test_mode" or instance in wanted:
                key = ("test_mode", "") if pin == "test_mode" else (instance, pin)
                try:
                    levels.setdefault(key, Levels()).add(int(time), value.lower())
                except InputError as error:
                    raise InputError(f"{path}:{number}: {error}")
    return levels


# Events after which a listed check may fire, with the span in which it
# counts as contained. A core reset's clear has reached every flop by the
# reset bound of the interface datasheet, and a check can fire up to two
# edges after it.
CONTAINED_EVENTS = ("bist_entry", "core_reset")
RESET_BOUND_PS = 10000


def read_contained(path, scope):
    if not os.path.isfile(path):
        raise InputError(f"contained list {path} is missing")
    entries = {event: set() for event in CONTAINED_EVENTS}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) != 3 or words[0] not in CONTAINED_EVENTS or not words[2].startswith("$"):
            raise InputError(f"{path}:{number}: cannot read {line.rstrip()!r}")
        instance = words[1][len(scope):] if words[1].startswith(scope) else words[1]
        entries[words[0]].add((instance, words[2]))
    return entries


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

def check_window(row):
    """Span of a setup or hold check as the cell sees it."""
    reference, event, limit = row["t_ref"], row["t_event"], row["limit"]
    if row["check"] == "$setup":
        points = (reference, event, reference - limit)
    elif row["check"] == "$hold":
        points = (reference, event, reference + limit)
    else:
        points = (reference, event, min(reference, event) - limit, max(reference, event) + limit)
    return min(points), max(points)


def classify(arguments):
    scope = arguments.scope.rstrip(".") + "."
    cells = kit_cells(arguments.kit)
    report = read_report(arguments.report)
    crossings = {row["instance"].replace("/", "."): row for row in read_list(arguments.crossings)}
    contained = read_contained(arguments.contained, scope)
    if arguments.period_ps <= 0:
        raise InputError(f"period {arguments.period_ps} ps is not positive")
    events = []
    for event in arguments.event:
        name, _, value = event.partition("=")
        if name not in CONTAINED_EVENTS or not value.isdigit():
            raise InputError(f"cannot read the event {event!r}, expected bist_entry=T_ps or core_reset=T_ps")
        events.append((name, int(value)))

    for row in report:
        if not row["instance"].startswith(scope):
            raise InputError(f"report instance {row['instance']} is not under {scope.rstrip('.')}")
        row["relative"] = row["instance"][len(scope):]
    wanted = {row["instance"] for row in report}
    clears = read_log(arguments.clear_log, "clear", wanted)
    syncs = read_log(arguments.sync_log, "sync", wanted)
    if ("test_mode", "") not in clears:
        raise InputError(f"clear log {arguments.clear_log} holds no test_mode line")
    test_mode = clears[("test_mode", "")]

    def clear_levels(row):
        master = cells.get(row["cell"])
        pins = master["clears"] if master else []
        return [(pin, clears[(row["instance"], pin)]) for pin in pins if (row["instance"], pin) in clears]

    def crossing(row):
        entry = crossings.get(row["relative"])
        if entry is None:
            return None, "not in the crossing list"
        if row["check"] not in SYNCHRONIZER_CHECKS:
            return None, f"{row['check']} is no synchronizer check"
        if entry["kind"] == "synchronizer" or entry["stage"] == "1":
            return "crossing", "synchronizer first stage"
        if row["check"] not in RECOVERY_REMOVAL:
            return None, f"{row['check']} at reset synchronizer stage {entry['stage']}"
        data = syncs.get((row["instance"], "D"))
        if data is None or not data.changes_at(row["t_event"]):
            return None, f"no sync log entry at the edge {row['t_event']}"
        value = data.at(row["t_event"])
        if value != entry["reset_value"]:
            return None, f"D was {value} at the edge {row['t_event']}, reset value {entry['reset_value']}"
        return "crossing", f"reset synchronizer stage {entry['stage']}, D at its reset value"

    def reset_assertion(row):
        if row["check"] not in SETUP_HOLD:
            return None, None
        master = cells.get(row["cell"])
        if master is None or not master["clears"] or not data_checks_only(master):
            return None, None
        start, end = check_window(row)
        for pin, levels in clear_levels(row):
            if levels.held("0", start, end):
                return "reset assertion", f"{pin} low over {start} to {end}"
        return None, f"clear not low over {start} to {end}"

    def is_contained(row):
        low, high = min(row["t_ref"], row["t_event"]), max(row["t_ref"], row["t_event"])
        for name, event in events:
            if (row["relative"], row["check"]) not in contained[name]:
                continue
            if name == "bist_entry" and event <= low and high <= event + 2 * arguments.period_ps:
                return f"within two periods of the BIST entry at {event}"
            if name == "core_reset" and event <= low and high <= event + RESET_BOUND_PS + 2 * arguments.period_ps:
                return f"within the reset bound and two periods of the core reset at {event}"
        return None

    def suggestion(row):
        if SRAM.fullmatch(row["cell"]):
            return "design"
        on_clear = row["check"] in RECOVERY_REMOVAL
        if row["check"] == "$width":
            on_clear = any(levels.changes_at(row["t_ref"]) and levels.changes_at(row["t_event"])
                           for _, levels in clear_levels(row))
        if on_clear and test_mode.at(row["t_ref"]) == "1" and test_mode.at(row["t_event"]) == "1":
            return "stimulus"
        return "design"

    counts = {name: {} for name in CLASSES}
    outside = []
    for row in report:
        reasons = []
        if SRAM.fullmatch(row["cell"]):
            verdict, reasons = None, ["SRAM"]
            reason = is_contained(row)
            if reason:
                verdict = "contained"
        else:
            verdict, reason = crossing(row)
            reasons.append(reason)
            if verdict is None:
                verdict, reason = reset_assertion(row)
                if reason:
                    reasons.append(reason)
            if verdict is None:
                reason = is_contained(row)
                if reason:
                    verdict = "contained"
        name = verdict or "outside"
        counts[name][row["check"]] = counts[name].get(row["check"], 0) + 1
        if verdict is None:
            outside.append({key: row[key] for key in REPORT_HEADER} | {"suggest": suggestion(row),
                                                                         "reason": "; ".join(reasons)})
    result = {
        "generator": "scripts/gls_classes.py classify",
        "report": arguments.report,
        "rows": len(report),
        "counts": counts,
        "totals": {name: sum(counts[name].values()) for name in CLASSES},
        "suggested": {kind: sum(1 for row in outside if row["suggest"] == kind) for kind in ("stimulus", "design")},
        "outside": outside,
        "verdict": "FAIL" if outside else "PASS",
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    for name in CLASSES:
        detail = ", ".join(f"{check} {count}" for check, count in sorted(counts[name].items()))
        print(f"{name:16} {result['totals'][name]:6}  {detail}")
    for row in outside[:20]:
        print(f"  outside {row['t']} {row['instance']} {row['check']} ({row['suggest']}: {row['reason']})")
    if len(outside) > 20:
        print(f"  and {len(outside) - 20} more rows outside, see {arguments.out}")
    if outside:
        print(f"FAIL {len(outside)} of {len(report)} violations outside their classes "
              f"({result['suggested']['stimulus']} stimulus, {result['suggested']['design']} design)")
        return 1
    print(f"PASS {len(report)} violations, every one in its class")
    return 0


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    crossings = commands.add_parser("crossings")
    crossings.add_argument("--toml", required=True)
    crossings.add_argument("--top", required=True)
    crossings.add_argument("--channel", required=True)
    crossings.add_argument("--kit", default=KIT_CELLS)
    crossings.add_argument("--out", required=True)

    for name in ("forces", "probes"):
        generated = commands.add_parser(name)
        generated.add_argument("--list", required=True)
        generated.add_argument("--scope", default=DEFAULT_SCOPE)
        generated.add_argument("--out", required=True)

    classes = commands.add_parser("classify")
    classes.add_argument("--report", required=True)
    classes.add_argument("--clear-log", required=True)
    classes.add_argument("--sync-log", required=True)
    classes.add_argument("--crossings", required=True)
    classes.add_argument("--contained", required=True)
    classes.add_argument("--event", action="append", default=[])
    classes.add_argument("--period-ps", type=int, required=True)
    classes.add_argument("--scope", default=DEFAULT_SCOPE)
    classes.add_argument("--kit", default=KIT_CELLS)
    classes.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "classify":
        try:
            sys.exit(classify(arguments))
        except (InputError, CheckError, OSError) as error:
            fail(f"unreadable input: {error}", 2)
    try:
        if arguments.command == "crossings":
            kit_cells(arguments.kit)
            rows, notes = derive_crossings(arguments.toml, arguments.top, arguments.channel, arguments.kit)
            write_list(rows, notes, arguments.out, [arguments.toml, arguments.top, arguments.channel])
            for row in rows:
                print("\t".join(row))
            print(f"PASS {len(rows)} flops in the crossing list {arguments.out}")
        else:
            rows = read_list(arguments.list)
            if not rows:
                raise CheckError(f"crossing list {arguments.list} names no flop")
            writer = write_forces if arguments.command == "forces" else write_probes
            writer(rows, arguments.scope.rstrip("."), arguments.out, arguments.list)
            print(f"PASS {arguments.out} written for {len(rows)} flops")
    except (InputError, CheckError, OSError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
