#!/usr/bin/env python3
# ==========================================================================
# check_eco_cases.py
# Directed output range cases on the netlists of both levels
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, fail, kit_models, read_netlist, simulate  # noqa: E402

CHANNELS = [f"ch{channel}" for channel in range(4)]
SAMPLE_CASES = ["neg32768", "negtie", "neg32769", "negwidest", "neg32767", "pos32767", "pos32768", "poswidest"] + \
    [f"neg{32768 - (1 << k)}" for k in range(1, 15)]
ALL_CASES = [(channel, case) for case in SAMPLE_CASES for channel in CHANNELS] + [("top", "id")]

# Release 1.2 gives 0x8000 for a rounded -32768 or below, and its own ID
RELEASE_FAILS = {
    "1.2": {(channel, case) for channel in CHANNELS for case in ("neg32768", "negtie", "neg32769", "negwidest")}
    | {("top", "id")},
    "1.3": set(),
}

CASE_LINE = re.compile(r"^ECO-CASE (\S+) (\S+) (PASS|FAIL) got=(\S+) exp=(\S+)\s*$", re.M)
SUMMARY = re.compile(r"^ERROR at .*: (\d+) of (\d+) directed cases failed$")


def read_cases(text):
    results = {}
    repeated = []
    for scope, case, verdict, got, expected in CASE_LINE.findall(text):
        if (scope, case) in results:
            repeated.append(f"{scope} {case}")
        results[(scope, case)] = (verdict, got, expected)
    return results, repeated


def write_report(path, results, release, faults):
    lines = [f"Directed output range cases on the netlists, expected as release {release}", ""]
    lines.append((f"{'Case':<10} " + " ".join(f"{channel:<20}" for channel in CHANNELS)).rstrip())
    for case in SAMPLE_CASES:
        cells = []
        for channel in CHANNELS:
            verdict, got, expected = results.get((channel, case), ("missing", "-", "-"))
            cells.append(f"{verdict} {got}/{expected}")
        lines.append((f"{case:<10} " + " ".join(f"{cell:<20}" for cell in cells)).rstrip())
    verdict, got, expected = results.get(("top", "id"), ("missing", "-", "-"))
    lines.append(f"{'id':<10} {verdict} {got}/{expected}")
    lines.append("")
    lines += faults or ["Every case gave the verdict expected."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="The patched testbench's eco_cases run on the netlists, partitions as netlists.",
        epilog="Seen to fail: the release 1.2 netlists checked with --expect 1.3.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--expect", required=True, choices=sorted(RELEASE_FAILS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    report = os.path.join(args.out, "report.txt")
    if os.path.isfile(report):
        os.remove(report)

    # The partition must stand as its netlist, not as RTL or a stub
    channel = read_netlist(args.channel).get("eq_channel")
    top = read_netlist(args.top).get("urial_eq")
    if channel is None or top is None:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    partitions = [name for master, name, _ in top.instances if master == "eq_channel"]
    if len(partitions) != 4:
        raise CheckError(f"{len(partitions)} partitions in the top netlist, expected 4")
    print(f"  netlists: {len(channel.instances)} cells a partition, {len(top.instances)} at the top")

    sources = kit_models() + [args.channel, args.top, args.bench]
    status, text = simulate(args.out, "eco_cases", sources, ["urial_eq_tb"], ["+test=eco_cases"],
                            netlist=True, timeout=args.timeout)
    verdict = bench_verdict(text)
    if verdict is None:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"eco-cases: the run did not complete (exit {status}, log {args.out}/eco_cases.log)")

    results, repeated = read_cases(text)
    expected_fails = RELEASE_FAILS[args.expect]
    failing = {key for key, (outcome, _, _) in results.items() if outcome == "FAIL"}
    faults = []
    missing = [f"{scope} {case}" for scope, case in ALL_CASES if (scope, case) not in results]
    unknown = [f"{scope} {case}" for scope, case in results if (scope, case) not in ALL_CASES]
    if missing:
        faults.append(f"{len(missing)} cases never reported: {', '.join(missing)}")
    if unknown:
        faults.append(f"unknown cases reported: {', '.join(unknown)}")
    if repeated:
        faults.append(f"cases reported twice: {', '.join(repeated)}")
    for scope, case in ALL_CASES:
        if (scope, case) not in results:
            continue
        if (scope, case) in expected_fails and (scope, case) not in failing:
            faults.append(f"{scope} {case} passed, but fails on release {args.expect}")
        if (scope, case) in failing and (scope, case) not in expected_fails:
            faults.append(f"{scope} {case} failed, but passes on release {args.expect}")

    # Only the case summary may raise an error, so no other check of the
    # testbench is hidden behind an expected failure
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    others = [line for line in errors if not SUMMARY.match(line)]
    faults += [f"testbench error: {line}" for line in others[:5]]
    if expected_fails:
        wanted = f"{len(expected_fails)} of {len(ALL_CASES)}"
        summaries = [SUMMARY.match(line) for line in errors if SUMMARY.match(line)]
        if verdict == "BENCH PASS" or len(summaries) != 1 or \
                f"{summaries[0].group(1)} of {summaries[0].group(2)}" != wanted:
            faults.append(f"testbench ended with {verdict}, expected BENCH FAIL on {wanted} cases")
    elif verdict != "BENCH PASS" or status != 0:
        faults.append(f"testbench ended with {verdict} (exit {status}), expected BENCH PASS")

    for line in write_report(report, results, args.expect, faults):
        print(f"  {line}".rstrip())
    print(f"  report {report}")
    if faults:
        fail(f"eco-cases: {len(faults)} faults against release {args.expect}, log {args.out}/eco_cases.log")
    print(f"PASS eco-cases: {len(failing)} of {len(ALL_CASES)} cases fail, as on release {args.expect}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"eco-cases: {error}")
