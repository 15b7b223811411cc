#!/usr/bin/env python3
# ==========================================================================
# retime_tests.py
# Targeted retiming tests on the base and tree RTL
# ==========================================================================

import argparse
import json
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_ports import extract_base, tree_sources  # noqa: E402
from gatelevel import CheckError, bench_verdict, fail, kit_models, simulate  # noqa: E402


def results(text):
    return [line.strip() for line in text.splitlines() if line.startswith("RESULT ")]


def run_side(folder, side, sources, top, words, timeout):
    try:
        status, text = simulate(folder, side, sources, [top], words.split(), timeout=timeout)
    except CheckError as error:
        return None, [], [str(error)]
    verdict = bench_verdict(text)
    faults = []
    if verdict is None:
        faults.append(f"{side} run did not end normally (exit {status}, log {folder}/{side}.log)")
    elif verdict != "BENCH PASS" or status != 0:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        faults.append(f"{side}: {verdict}, exit {status}" + (f", first {errors[0]}" if errors else ""))
    return verdict, results(text), faults


def compare_results(base, tree):
    if not base or not tree:
        return "no RESULT lines" if not base and not tree else "RESULT lines on one side only"
    for number, (left, right) in enumerate(zip(base, tree), 1):
        if left != right:
            return f"RESULT line {number} differs: base '{left}', tree '{right}'"
    if len(base) != len(tree):
        return f"{len(base)} RESULT lines on the base side, {len(tree)} on the tree side"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Runs a bench of its own on the base commit's RTL and on the tree's; each run must pass "
                    "on both with equal RESULT lines.")
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--base", required=True, help="commit of the base RTL")
    parser.add_argument("--tree-rtl", required=True, help="folder that stands for rtl/ on the tree side")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS")
    parser.add_argument("--id-file", required=True)
    parser.add_argument("--id", required=True, metavar="OLD=NEW", help="ID constant set in the base copy")
    parser.add_argument("--timeout", type=float, required=True, help="seconds a simulation may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    design = json.load(open(args.design))
    id_old, id_new = args.id.split("=", 1)

    summary = os.path.join(args.out, "summary.txt")
    for folder in (os.path.join(args.out, "runs"), os.path.join(args.out, "base")):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    if os.path.isfile(summary):
        os.remove(summary)
    os.makedirs(args.out, exist_ok=True)

    base, base_files = extract_base(args.base, args.design, design["files"], args.id_file, id_old, id_new,
                                    os.path.join(args.out, "base"))
    print(f"  base {base}, tree RTL from {args.tree_rtl}/")
    files = {"base": base_files, "tree": tree_sources(design["files"], args.tree_rtl)}
    sources = {side: kit_models() + files[side] + [args.bench] for side in files}

    lines = [f"Runs of {args.bench} on base {base} and the tree", ""]
    failed = []
    for words in args.run:
        name = "_".join(part.split("=", 1)[-1] for part in words.split())
        folder = os.path.join(args.out, "runs", name)
        os.makedirs(folder, exist_ok=True)
        faults, counts = [], {}
        found = {}
        for side in ("base", "tree"):
            verdict, found[side], side_faults = run_side(folder, side, sources[side], args.top, words,
                                                         args.timeout)
            counts[side] = len(found[side])
            faults += side_faults
        difference = compare_results(found["base"], found["tree"])
        if difference:
            faults.append(difference)
        result = "FAIL" if faults else "PASS"
        lines.append(f"{name:<22} {result}  RESULT lines base {counts['base']}, tree {counts['tree']}")
        print(f"  {name}: {result}, {counts['base']} and {counts['tree']} RESULT lines")
        for fault in faults:
            lines.append(f"    {fault}")
            print(f"    {fault}")
        if faults:
            failed.append(name)

    seconds = time.time() - start
    lines.append(f"Wall time {seconds:.0f} s")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        fail(f"retime-tests: {len(failed)} of {len(args.run)} runs: {' '.join(failed)}")
    print(f"PASS retime-tests: {len(args.run)} runs pass on both RTLs with equal results, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"retime-tests: {error}")
