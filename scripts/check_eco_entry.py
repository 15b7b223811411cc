#!/usr/bin/env python3
# ==========================================================================
# check_eco_entry.py
# Register accesses across BIST entry on 3.0, 3.2 and the netlist
# ==========================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, fail, kit_models, simulate  # noqa: E402

TESTS = ("coefficient", "status")
STEP_LINE = re.compile(r"^RESULT (\S+) step (\d+) (.*)$", re.M)
ACK_FIELD = re.compile(r"ack_after_E (-?\d+)")
STATES_FIELD = re.compile(r"states (\S+)")


def settle_net(netlist):
    """Net on the Q pin of the flop whose D is the ECO's settle_next net."""
    text = open(netlist).read()
    for cell in re.finditer(r"^\s*sg13g2_sdfrbpq_\d\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", cell.group(2)))
        if pins.get("D") == "eco_settle_next":
            return pins.get("Q")
    return None


def step_lines(text, test):
    return {int(step): rest for name, step, rest in STEP_LINE.findall(text) if name == test}


def run_side(out, side, sources, defines, timeout):
    """Every side runs at zero delay without the models' timing checks,
    which the SRAM models would otherwise raise at each RTL clock edge."""
    found = {}
    for test in TESTS:
        args = [f"+define+{define}" for define in defines] + [f"+test={test}"]
        status, text = simulate(out, f"{side}_{test}", sources, ["eco_entry_tb"], args, netlist=True,
                                timeout=timeout)
        verdict = bench_verdict(text)
        if verdict != "BENCH PASS" or status != 0:
            errors = [line for line in text.splitlines() if line.startswith(("ERROR", "error"))][:5]
            raise CheckError(f"{side} {test}: {verdict or 'no verdict'} (exit {status}): "
                             f"{'; '.join(errors) or 'see ' + os.path.join(out, side + '_' + test + '.log')}")
        found[test] = step_lines(text, test)
        if not found[test]:
            raise CheckError(f"{side} {test}: no RESULT step line")
    return found


def later_by_one(base, patched):
    """The only change allowed: an answer one cycle later, the state trace
    then showing one more cycle in the state that waited."""
    base_ack = ACK_FIELD.search(base)
    patched_ack = ACK_FIELD.search(patched)
    if not base_ack or not patched_ack or int(patched_ack.group(1)) != int(base_ack.group(1)) + 1:
        return False
    strip = lambda text: STATES_FIELD.sub("", ACK_FIELD.sub("", text))
    if strip(base) != strip(patched):
        return False
    base_states, patched_states = STATES_FIELD.search(base), STATES_FIELD.search(patched)
    if bool(base_states) != bool(patched_states):
        return False
    if base_states:
        left, right = base_states.group(1), patched_states.group(1)
        if right[:2] != left[0] * 2 or right[2:] != left[1:len(right) - 1]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Runs tests/eco_entry_tb.sv on the 3.0 RTL, the patched RTL and the ECO netlist: a coefficient "
                    "access and STATUS or BIST_FAIL reads swept across BIST entry, with the assertions on "
                    "entry_settle, core_state and cfg_req in the cycle after E. The patched RTL and the netlist "
                    "must give the same lines, and each line may differ from 3.0 only by an answer one cycle later.",
        epilog="Seen to fail: the 3.0 RTL given as the patched side.")
    parser.add_argument("--design", required=True, help="design description of the 3.0 top")
    parser.add_argument("--patched-rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--top", required=True, help="ECO top netlist")
    parser.add_argument("--channel", required=True, help="partition netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    base_sources = kit_models() + design["files"] + [args.bench]
    patched_sources = kit_models() + [os.path.join(args.patched_rtl, os.path.basename(path))
                                      for path in design["files"]] + [args.bench]
    net = settle_net(args.top)
    if net is None:
        raise CheckError(f"{args.top} has no flop loading eco_settle_next")
    print(f"  entry_settle in the netlist: {net}")
    netlist_sources = kit_models() + [args.channel, args.top, args.bench]

    sides = {
        "base": run_side(args.out, "base", base_sources, [], args.timeout),
        "patched": run_side(args.out, "patched", patched_sources, ["SETTLE=entry_settle"], args.timeout),
        "netlist": run_side(args.out, "netlist", netlist_sources, ["NETLIST", f"SETTLE={net}"], args.timeout),
    }

    faults, report = [], []
    for test in TESTS:
        base, patched, netlist = (sides[side][test] for side in ("base", "patched", "netlist"))
        if set(base) != set(patched) or set(patched) != set(netlist):
            faults.append(f"{test}: the sides report different steps")
            continue
        changed = 0
        for step in sorted(base):
            if patched[step] != netlist[step]:
                faults.append(f"{test} step {step}: patched RTL '{patched[step]}', netlist '{netlist[step]}'")
            if base[step] == patched[step]:
                continue
            if later_by_one(base[step], patched[step]):
                changed += 1
                report.append(f"{test} step {step:>2}: 3.0 {base[step]}")
                report.append(f"{'':<{len(test)}} {'':>7}  3.2 {patched[step]}")
            else:
                faults.append(f"{test} step {step}: 3.0 '{base[step]}', 3.2 '{patched[step]}'")
        print(f"  {test}: {len(base)} steps, {changed} answered one cycle later than on 3.0")
    for line in report:
        print(f"    {line}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail("eco entry: the sides differ beyond an answer one cycle later")
    if not report:
        fail("eco entry: no step reached the cycle after E in an access, so the change was not exercised")
    print("PASS eco entry: the patched RTL and the ECO netlist agree, and differ from 3.0 only by answers one "
          "cycle later")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"eco entry: {error}")
