#!/usr/bin/env python3
# ==========================================================================
# check_bist_clear.py
# Functional clear at BIST entry settles or is contained
# ==========================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CELL_CORNERS, corner_files, libraries  # noqa: E402

KINDS = ("sram", "gate", "flop", "port")
OWNERS = ("func", "core", "apb", "none")
PASSING_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|mux2)\w*$")
DIODE_CELLS = re.compile(r"sg13g2_antenna\w*$")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
CHECKS = {"flop": ("$setup", "$hold"), "gate": ("$setup", "$hold"), "sram": ("$setup", "$hold")}


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Session log
# --------------------------------------------------------------------------

def read_log(text, corner):
    found = {"missing": re.findall(rf"^CLEAR_MISSING {corner} (.*)$", text, re.M),
             "stopped": bool(re.search(rf"^CLEAR_STOP {corner}$", text, re.M)),
             "done": bool(re.search(rf"^CLEAR_DONE {corner}$", text, re.M)),
             "trees": {}, "tree_counts": {}, "paths": {}, "ends": {}, "fanout": {}, "gated": {},
             "cases": re.findall(rf"^CLEAR_CASE {corner} (\S+) (\S+)$", text, re.M)}
    for tree, instance in re.findall(rf"^CLEAR_TREE {corner} (\S+) (\S+)$", text, re.M):
        found["trees"][instance] = tree
    for tree, count in re.findall(rf"^CLEAR_TREE_COUNT {corner} (\S+) (\d+)$", text, re.M):
        found["tree_counts"][tree] = int(count)
    match = re.search(rf"^CLEAR_LAUNCH {corner} (\S+) (\S+) (\S+)$", text, re.M)
    found["launch"] = (float(match.group(2)), float(match.group(3))) if match else None
    for side, count in re.findall(rf"^CLEAR_PATHS {corner} (max|min) (\d+)$", text, re.M):
        found["paths"][side] = int(count)
    for line in re.findall(rf"^CLEAR_END {corner} (.*)$", text, re.M):
        words = line.split()
        if len(words) != 9 or words[0] not in ("max", "min"):
            raise InputError(f"{corner}: cannot read the line CLEAR_END {corner} {line}")
        side, kind, pin, master, slack, arrival, clock, clear, via = words
        end = found["ends"].setdefault(pin, {"kind": kind, "master": master})
        end[side] = {"slack": float(slack), "arrival": float(arrival), "clock": float(clock),
                     "clear": float(clear), "via": via}
    for pin, master in re.findall(rf"^CLEAR_FANOUT {corner} (\S+) (\S+)$", text, re.M):
        found["fanout"][pin] = master
    match = re.search(rf"^CLEAR_FANOUT_COUNT {corner} (\d+) (\d+)$", text, re.M)
    found["fanout_count"] = int(match.group(2)) if match else None
    for gate, sink, master in re.findall(rf"^CLEAR_GATED {corner} (\S+) (\S+) (\S+)$", text, re.M):
        found["gated"].setdefault(gate, []).append((sink, master))
    return found


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def pin_name(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else pin


# --------------------------------------------------------------------------
# Reset trees walked in the netlists
# --------------------------------------------------------------------------

class Netlist:
    """Instances of the modules of a gate-level netlist, with the nets on
    their pins."""

    def __init__(self, path):
        self.modules = {}
        text = open(path).read()
        for module in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
            name, body = module.group(1), module.group(2)
            cells = []
            for cell in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", body, re.M | re.S):
                master, instance, connections = cell.group(1), cell.group(2).strip(), cell.group(3)
                if master in ("module", "input", "output", "wire", "assign", "inout"):
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                    pins[pin.group(1)] = pin.group(2).strip()
                cells.append((master, instance.lstrip("\\"), pins))
            assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
            self.modules[name] = (cells, assigns)


def net_key(net):
    return net.lstrip("\\").strip()


def walk_tree(netlists, module, start_net, prefix, found, other):
    """Flop clears reached from start_net through buffers, inverters, delay
    cells and multiplexer data inputs, across partition instances."""
    cells, assigns = netlists[module]
    loads = {}
    for master, instance, pins in cells:
        for pin, net in pins.items():
            loads.setdefault(net_key(net), []).append((master, instance, pin, pins))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(net_key(right), []).append(net_key(left))
    pending = [net_key(start_net)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        for master, instance, pin, pins in loads.get(net, []):
            if master in netlists:
                walk_tree(netlists, master, pin, f"{prefix}{instance}/", found, other)
            elif PASSING_CELLS.match(master) and pin in ("A", "A0", "A1"):
                for output in ("X", "Y"):
                    if output in pins:
                        pending.append(net_key(pins[output]))
            elif pin == "RESET_B":
                found.add(f"{prefix}{instance}")
            elif pin in OUTPUT_PINS:
                continue
            elif not DIODE_CELLS.match(master):
                other.append(f"{prefix}{instance}/{pin} ({master})")


def netlist_tree(top_path, channel_path, register):
    netlists = {}
    for path in (channel_path, top_path):
        for name, module in Netlist(path).modules.items():
            netlists[name] = module
    if "urial_eq" not in netlists:
        raise InputError(f"{top_path} holds no module urial_eq")
    cells, _ = netlists["urial_eq"]
    start = [pins.get("Q") for master, instance, pins in cells
             if instance == register or instance.startswith(register + "$")]
    if len(start) != 1 or start[0] is None:
        raise InputError(f"no single register {register} with a Q pin in {top_path}")
    found, other = set(), []
    walk_tree(netlists, "urial_eq", start[0], "", found, other)
    return found, other


# --------------------------------------------------------------------------
# Contained list
# --------------------------------------------------------------------------

def read_contained(path):
    """Groups of endpoints judged contained: name, kind, owner of the
    endpoint's reset (or - for any), pin patterns separated by commas and the
    written reason."""
    if not os.path.isfile(path):
        raise InputError(f"contained list {path} is missing")
    groups = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 4)
        if len(words) < 5 or words[1] not in KINDS or words[2] not in OWNERS + ("-",):
            raise InputError(f"{path}:{number}: expected GROUP KIND OWNER PATTERN REASON, got {line.rstrip()!r}")
        name, kind, owner, pattern, reason = words
        if len(reason.split()) < 4:
            raise InputError(f"{path}:{number}: group {name} gives no reason")
        if any(group["name"] == name for group in groups):
            raise InputError(f"{path}:{number}: group {name} stands twice")
        groups.append({"name": name, "kind": kind, "owner": owner, "pattern": pattern, "reason": reason,
                       "line": number, "used": 0, "sinks": 0})
    if not groups:
        raise InputError(f"contained list {path} holds no group")
    return groups


def owner_of(found, instance):
    return found["trees"].get(instance, "none")


def match_group(groups, found, pin, kind):
    owner = owner_of(found, instance_of(pin)) if kind == "flop" else "-"
    for group in groups:
        if group["kind"] != kind:
            continue
        if group["owner"] != "-" and group["owner"] != owner:
            continue
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["pattern"].split(",")):
            return group
    return None


def sink_contained(groups, found, sink, master):
    """A clock pin behind a gate holds contained state if its flop is held in
    the functional reset or matches a contained group of unreset flops."""
    instance = instance_of(sink)
    if master.startswith("RM_") or "lgcp" in master:
        return False
    owner = owner_of(found, instance)
    if owner == "func":
        return True
    if owner != "none":
        return False
    for group in groups:
        if group["kind"] == "flop" and group["owner"] == "none" and \
                any(fnmatch.fnmatchcase(f"{instance}/D", pattern) for pattern in group["pattern"].split(",")):
            group["sinks"] += 1
            return True
    return False


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def endpoint_rows(found, launch):
    rows = []
    for pin, end in sorted(found["ends"].items()):
        late, early = end.get("max"), end.get("min")
        if late is None and early is not None and pin in found["blocked"]:
            rows.append({"pin": pin, "kind": end["kind"], "master": end["master"], "setup": float("inf"),
                         "hold": early["slack"], "late": float("nan"), "early": early["arrival"] - launch[1],
                         "clear": early["clear"] - launch[1], "via": early["via"]})
            continue
        if late is None or early is None:
            continue
        rows.append({"pin": pin, "kind": end["kind"], "master": end["master"], "setup": late["slack"],
                     "hold": early["slack"], "late": late["arrival"] - launch[0],
                     "early": early["arrival"] - launch[1], "clear": late["clear"] - launch[0],
                     "via": late["via"]})
    return rows


def write_report(path, corner, rows, verdicts):
    with open(path, "w") as handle:
        handle.write(f"# Functional clear at BIST entry, {corner} corner, written by scripts/check_bist_clear.py\n")
        handle.write("# Times in ns after E at func_hold's clock pin; slacks against E+1 (setup) and E (hold)\n")
        handle.write(f"# {'kind':<5} {'setup':>8} {'hold':>8} {'late':>7} {'early':>7} {'clear':>7}  "
                     f"{'verdict':<24} endpoint  (cell, clear via)\n")
        for row in rows:
            handle.write(f"{row['kind']:<7} {row['setup']:>8.3f} {row['hold']:>8.3f} {row['late']:>7.3f} "
                         f"{row['early']:>7.3f} {row['clear']:>7.3f}  {verdicts[row['pin']]:<24} {row['pin']}  "
                         f"({row['master']}, {row['via']})\n")


def judge(corner, found, groups, faults):
    """Verdict of each endpoint: settles, contained:GROUP or FAIL."""
    rows = endpoint_rows(found, found["launch"])
    verdicts = {}
    for row in rows:
        if row["pin"] in found["blocked"] and row["hold"] >= 0:
            verdicts[row["pin"]] = "blocked at E+1"
            continue
        if row["setup"] >= 0 and row["hold"] >= 0:
            verdicts[row["pin"]] = "settles"
            continue
        group = match_group(groups, found, row["pin"], row["kind"])
        if group is not None and row["kind"] == "gate":
            gate = instance_of(row["pin"])
            sinks = found["gated"].get(gate, [])
            loose = [sink for sink, master in sinks if not sink_contained(groups, found, sink, master)]
            if not sinks:
                faults.append(f"{corner}: no clock pin was found behind gate {gate} of group {group['name']}")
                group = None
            elif loose:
                faults.append(f"{corner}: gate {gate} of group {group['name']} clocks {len(loose)} pins whose "
                              f"state is not contained, for example {loose[0]}")
                group = None
        if group is None:
            verdicts[row["pin"]] = "FAIL"
            continue
        group["used"] += 1
        verdicts[row["pin"]] = f"contained:{group['name']}"
    return rows, verdicts


def completeness(corner, found, walked, faults, cases):
    """The timed endpoints against the fanout of the cleared flops, and the
    cleared flops against the netlists' own reset tree. With case values
    from E to E+1, an endpoint that keeps its hold path and loses its setup
    path is blocked by them at E+1."""
    found["blocked"] = set()
    if cases:
        found["blocked"] = {pin for pin, end in found["ends"].items() if "max" not in end and "min" in end}
        if len(found["cases"]) != len(cases):
            faults.append(f"{corner}: {len(found['cases'])} of {len(cases)} case values were set")
    if found["paths"].get("max", 0) + len(found["blocked"]) != found["paths"].get("min"):
        faults.append(f"{corner}: {found['paths'].get('max')} setup and {found['paths'].get('min')} hold paths")
    missing = [pin for pin in found["ends"] if pin not in found["blocked"] and
               ("max" not in found["ends"][pin] or "min" not in found["ends"][pin])]
    for pin in missing:
        faults.append(f"{corner}: {pin} has no {'setup' if 'max' not in found['ends'][pin] else 'hold'} path")
    if found["fanout_count"] is None or found["fanout_count"] != len(found["fanout"]):
        faults.append(f"{corner}: the fanout list is incomplete")
    cleared = {instance for instance, tree in found["trees"].items() if tree == "func"}
    untimed = {}
    for pin, master in found["fanout"].items():
        if pin in found["ends"]:
            continue
        if instance_of(pin) in cleared and pin_name(pin) == "RESET_B":
            reason = "clear input"
        elif DIODE_CELLS.match(master):
            reason = "antenna diode"
        elif master == "port" and fnmatch.fnmatchcase(pin, "scan_out[[]*[]]"):
            reason = "scan output, false path in func"
        else:
            reason = None
            faults.append(f"{corner}: {pin} ({master}) is in the fanout of a cleared flop but no path was timed")
        if reason:
            untimed[reason] = untimed.get(reason, 0) + 1
    if cleared != walked:
        faults.append(f"{corner}: the timer clears {len(cleared)} flops, the netlists' tree reaches {len(walked)} "
                      f"({len(cleared - walked)} only in the timer, {len(walked - cleared)} only in the netlists)")
    return untimed


def summary_table(corner, rows, verdicts, untimed, found, stages):
    counts = {kind: [0, 0, 0] for kind in KINDS}
    for row in rows:
        counts[row["kind"]][0] += 1
        if verdicts[row["pin"]] not in ("settles", "blocked at E+1"):
            counts[row["kind"]][1] += 1
        if verdicts[row["pin"]] == "FAIL":
            counts[row["kind"]][2] += 1
    cleared = [row for row in rows if row["clear"] == row["clear"] and
               not any(row["via"] == stage or row["via"].startswith(stage + "$") for stage in stages)]
    print(f"{corner}: {len(found['trees']) and found['tree_counts'].get('func', 0)} flops cleared, "
          f"{len(rows)} endpoints, untimed fanout {', '.join(f'{count} {reason}' for reason, count in untimed.items())}")
    print(f"  {'Kind':<6} {'Endpoints':>9} {'Unsettled':>9} {'Failing':>8} {'Worst setup':>11} {'Worst hold':>10}")
    for kind in KINDS:
        slacks = [row["setup"] for row in rows if row["kind"] == kind and row["pin"] not in found["blocked"]]
        holds = [row["hold"] for row in rows if row["kind"] == kind]
        worst = f"{min(slacks):>11.3f}" if slacks else f"{'-':>11}"
        least = f"{min(holds):>10.3f}" if holds else f"{'-':>10}"
        print(f"  {kind:<6} {counts[kind][0]:>9} {counts[kind][1]:>9} {counts[kind][2]:>8} {worst} {least}")
    if found["blocked"]:
        print(f"  {len(found['blocked'])} endpoints have no setup path into E+1 under the case values from E to E+1")
    cleared = [row for row in cleared if row["pin"] not in found["blocked"]]
    if cleared:
        clears = [row["clear"] for row in cleared]
        print(f"  clear at the tree's flops {min(clears):.3f} to {max(clears):.3f} ns after E, endpoints settle "
              f"{min(row['early'] for row in rows):.3f} to "
              f"{max(row['late'] for row in rows if row['pin'] not in found['blocked']):.3f} ns after E")


def group_table(rows_by_corner, verdicts_by_corner, groups):
    print("Contained groups (endpoints that do not settle, by corner)")
    print(f"  {'Group':<22} {'Kind':<5} {'Owner':<5} " + " ".join(f"{corner:>6}" for corner in rows_by_corner))
    for group in groups:
        counts = [sum(1 for verdict in verdicts_by_corner[corner].values()
                      if verdict == f"contained:{group['name']}") for corner in rows_by_corner]
        print(f"  {group['name']:<22} {group['kind']:<5} {group['owner']:<5} " +
              " ".join(f"{count:>6}" for count in counts))


def classifier_lines(rows_by_corner, verdicts_by_corner, found_by_corner, scope):
    """Instance and check of every contained endpoint that does not settle
    at a corner. The cell models give a gate's sinks a whole pulse or an
    unknown one, never a short one, so their width checks are not listed."""
    lines = set()
    for corner, rows in rows_by_corner.items():
        verdicts, found = verdicts_by_corner[corner], found_by_corner[corner]
        for row in rows:
            if not verdicts[row["pin"]].startswith("contained:") or row["kind"] == "port":
                continue
            instance = instance_of(row["pin"])
            for check in CHECKS[row["kind"]]:
                lines.add((instance, check))
    prefix = f"{scope}." if scope else ""
    return sorted(f"bist_entry {prefix}{instance.replace('/', '.')} {check}" for instance, check in lines)


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of the functional clear at BIST entry at both corners with the constraints' "
                    "derate: from func_hold through the reset synchronizer's clear, the functional reset tree and "
                    "every flop's clear-to-Q into every SRAM pin, clock gate enable, flop input and port, each to "
                    "settle between the hold of E and the setup of E+1. An endpoint that does not settle fails "
                    "unless the contained list names its group with a reason.",
        epilog="Seen to fail with a contained list that lacks one group, see the run record bistentry-3.")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--channel-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--hold", required=True, help="func_hold's register, where the clear's path starts")
    parser.add_argument("--stage", action="append", required=True,
                        help="register of the functional reset synchronizer, first stage first")
    parser.add_argument("--tree", action="append", required=True, metavar="NAME=REGISTER",
                        help="reset tree and the synchronizer stage that drives it, func first")
    parser.add_argument("--contained", required=True, help="list of contained endpoint groups")
    parser.add_argument("--entry-case", action="append", default=[], metavar="PIN=VALUE",
                        help="a value that a pin (INSTANCE/PIN, or REGISTER:PIN by its RTL name) holds from E to "
                             "E+1 alone, set for the setup paths into E+1; only for a pin whose value a testbench "
                             "assertion checks in that cycle")
    parser.add_argument("--classifier", help="write the contained checks for the delayed simulations here")
    parser.add_argument("--scope", default="urial_eq_tb.dut.u_netlist",
                        help="hierarchical prefix of the netlist in the simulator's reports")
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
    trees = []
    for entry in args.tree:
        name, _, register = entry.partition("=")
        if not name or not register:
            faults.append(f"--tree {entry}: not NAME=REGISTER")
        trees.append((name, register))
    if not trees or trees[0][0] != "func":
        faults.append("the first --tree must be func")
    cases = []
    for entry in args.entry_case:
        pin, _, value = entry.partition("=")
        if not pin or value not in ("0", "1"):
            faults.append(f"--entry-case {entry}: not PIN=0 or PIN=1")
        cases.extend([pin, value])
    try:
        groups = read_contained(args.contained)
    except InputError as error:
        faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL bist clear timing: inputs missing")
        return 1

    try:
        walked, other = netlist_tree(args.top, args.channel, trees[0][1])
    except InputError as error:
        print(f"  {error}")
        print("FAIL bist clear timing: the netlists' functional reset tree was not found")
        return 1
    print(f"Netlists: the functional reset tree clears {len(walked)} flops"
          + (f" and also reaches {len(other)} other pins, for example {other[0]}" if other else ""))

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bist_clear_timing.tcl")
    rows_by_corner, verdicts_by_corner, found_by_corner = {}, {}, {}
    for corner in CELL_CORNERS:
        log = os.path.join(args.out, f"{corner}.log")
        if os.path.isfile(log):
            os.remove(log)
        environment = dict(os.environ, FLAT_LIBS=" ".join(libraries(corner)), FLAT_CORNER=corner,
                           FLAT_SDC=args.sdc, FLAT_TOP_NETLIST=args.top, FLAT_CHANNEL_NETLIST=args.channel,
                           FLAT_TOP_SPEF=top_files[corner], FLAT_CHANNEL_SPEF=channel_files[corner],
                           CLEAR_HOLD=args.hold, CLEAR_SYNC_STAGES=" ".join(args.stage),
                           CLEAR_TREES=" ".join(f"{name} {register}" for name, register in trees),
                           CLEAR_ENTRY_CASES=" ".join(cases))
        command = shlex.split(args.router) + ["-log", log, script]
        subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(log).read() if os.path.isfile(log) else ""
        try:
            found = read_log(text, corner)
        except InputError as error:
            faults.append(str(error))
            continue
        if found["missing"] or found["stopped"] or not found["done"] or found["launch"] is None:
            for item in found["missing"]:
                faults.append(f"{corner}: missing {item}")
            faults.append(f"{corner}: the session did not finish, see {log}")
            continue
        for name, _ in trees:
            if found["tree_counts"].get(name, 0) == 0:
                faults.append(f"{corner}: the {name} tree clears no flop")
        untimed = completeness(corner, found, walked, faults, cases[::2])
        rows, verdicts = judge(corner, found, groups, faults)
        if not rows:
            faults.append(f"{corner}: no endpoint")
            continue
        write_report(os.path.join(args.out, f"{corner}_endpoints.txt"), corner, rows, verdicts)
        summary_table(corner, rows, verdicts, untimed, found, args.stage)
        failing = [row for row in rows if verdicts[row["pin"]] == "FAIL"]
        for row in sorted(failing, key=lambda row: min(row["setup"], row["hold"]))[:20]:
            print(f"    FAIL {row['kind']} {row['pin']} setup {row['setup']:.3f} hold {row['hold']:.3f} "
                  f"(clear via {row['via']})")
        if failing:
            faults.append(f"{corner}: {len(failing)} endpoints do not settle and are in no contained group")
        rows_by_corner[corner], verdicts_by_corner[corner], found_by_corner[corner] = rows, verdicts, found

    if len(rows_by_corner) == len(CELL_CORNERS):
        group_table(rows_by_corner, verdicts_by_corner, groups)
        for group in groups:
            if not group["used"] and not group["sinks"]:
                print(f"  group {group['name']} (line {group['line']}) matches no endpoint that does not settle "
                      f"and no clock pin behind a gate")
        if args.classifier:
            lines = classifier_lines(rows_by_corner, verdicts_by_corner, found_by_corner, args.scope)
            with open(args.classifier, "w") as handle:
                handle.write(f"# Contained checks at BIST entry, generated by scripts/check_bist_clear.py from "
                             f"{os.path.basename(args.contained)}\n")
                handle.write("# bist_entry INSTANCE CHECK: may fire within two core cycles after E\n")
                for line in lines:
                    handle.write(line + "\n")
            print(f"Wrote {len(lines)} contained checks to {args.classifier}")
    elif not faults:
        faults.append("a corner gave no figures")

    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  ... and {len(faults) - 40} more")
        print("FAIL bist clear timing")
        return 1
    print("PASS bist clear timing: every endpoint of the clear settles between the hold of E and the setup of E+1 "
          "or is in a contained group, at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
