#!/usr/bin/env python3
# ==========================================================================
# compare_ports.py
# Port traces of the base and tree RTL compared
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, fail, kit_models, simulate  # noqa: E402

PORT = re.compile(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
EDGE = re.compile(r"^(\d+) (\w+) ([01xzXZ]+)$")
END = re.compile(r"^# end (\d+)$")
UNKNOWN = re.compile(r"[xzXZ]")


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True)
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise CheckError(f"git {' '.join(words)}: {message[-1] if message else 'failed'}")
    return result.stdout


def extract_base(commit, design, tree_files, id_file, id_old, id_new, folder):
    try:
        full = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").decode().strip()
    except CheckError:
        raise CheckError(f"commit {commit} is not in this repository's history")
    base_design = json.loads(git("show", f"{full}:{design}"))
    if base_design["files"] != tree_files:
        raise CheckError(f"the RTL file list of {design} differs at {commit}")

    for path in tree_files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "wb") as handle:
            handle.write(git("show", f"{full}:{path}"))

    if id_file not in tree_files:
        raise CheckError(f"{id_file} is not among the RTL files")
    target = os.path.join(folder, id_file)
    text = open(target).read()
    count = text.count(id_old)
    if count != 1:
        raise CheckError(f"{id_old} found {count} times in {id_file} at {commit}, expected once")
    with open(target, "w") as handle:
        handle.write(text.replace(id_old, id_new))
    with open(os.path.join(folder, "commit.txt"), "w") as handle:
        handle.write(f"{full}\n{id_file}: {id_old} -> {id_new}\n")
    return full, [os.path.join(folder, path) for path in tree_files]


def tree_sources(tree_files, tree_rtl):
    files = []
    for path in tree_files:
        inside = os.path.relpath(path, "rtl")
        if inside.startswith(".."):
            raise CheckError(f"{path} is not under rtl/")
        files.append(os.path.join(tree_rtl, inside))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"tree RTL file {missing[0]} is missing")
    return files


def top_ports(files, top):
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
        if match:
            ports = [(name, abs(int(high) - int(low)) + 1 if high else 1)
                     for _, high, low, name in PORT.findall(match.group(1))]
            if not ports:
                raise CheckError(f"no ports read from module {top} in {path}")
            return ports
    raise CheckError(f"module {top} not found in the RTL files")


# --------------------------------------------------------------------------
# Traces
# --------------------------------------------------------------------------

def read_trace(path, widths, clocks):
    """Edges of a trace as (time in ps, clock, bits) sorted by time and
    clock, the bit span of each port and the end time."""
    if not os.path.isfile(path):
        raise CheckError(f"trace {path} was not written")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# ports "):
        raise CheckError(f"trace {path} has no port list")
    names = [name for name in re.split(r"[\s,]+", lines[0][len("# ports "):]) if name]
    if sorted(names) != sorted(widths):
        raise CheckError(f"trace {path} does not list the ports of the RTL")
    spans, start = [], 0
    for name in names:
        spans.append((name, start, start + widths[name]))
        start += widths[name]
    edges, end = [], None
    for number, line in enumerate(lines[1:], 2):
        match = EDGE.match(line)
        if match and match.group(2) in clocks and len(match.group(3)) == start and end is None:
            edges.append((int(match.group(1)), match.group(2), match.group(3)))
            continue
        match = END.match(line)
        if match and end is None:
            end = int(match.group(1))
            continue
        raise CheckError(f"trace {path} line {number} not understood")
    if end is None:
        raise CheckError(f"trace {path} has no end line")
    if not edges:
        raise CheckError(f"trace {path} holds no clock edge")
    edges.sort(key=lambda edge: (edge[0], edge[1]))
    return edges, spans, end


def port_value(bits):
    if re.fullmatch(r"[01]+", bits):
        return f"{len(bits)}'h{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"{len(bits)}'b{bits}"


def differing_ports(spans, base, tree):
    return [f"{name} base {port_value(base[low:high])} tree {port_value(tree[low:high])}"
            for name, low, high in spans if base[low:high] != tree[low:high]]


def compare(base_edges, tree_edges, spans):
    """Merges two traces by (time, clock). Returns the edges compared on
    each clock, the count of differing edges, the first difference and the
    count of edges that hold an unknown bit."""
    compared, seen, differing, unknown, first = {}, {}, 0, 0, None
    base_index = tree_index = 0
    while base_index < len(base_edges) or tree_index < len(tree_edges):
        base = base_edges[base_index] if base_index < len(base_edges) else None
        tree = tree_edges[tree_index] if tree_index < len(tree_edges) else None
        if base and tree and base[:2] == tree[:2]:
            time_ps, clock, bits = base
            seen[clock] = seen.get(clock, 0) + 1
            compared[clock] = compared.get(clock, 0) + 1
            if UNKNOWN.search(bits) or UNKNOWN.search(tree[2]):
                unknown += 1
            if bits != tree[2]:
                differing += 1
                if first is None:
                    first = (f"{clock} edge {seen[clock]} at {time_ps / 1000:.3f} ns: "
                             + "; ".join(differing_ports(spans, bits, tree[2])))
            base_index += 1
            tree_index += 1
            continue

        # An edge that only one trace holds
        if tree is None or (base is not None and base[:2] < tree[:2]):
            lone, side = base, "base"
            base_index += 1
        else:
            lone, side = tree, "tree"
            tree_index += 1
        seen[lone[1]] = seen.get(lone[1], 0) + 1
        differing += 1
        if first is None:
            first = f"{lone[1]} edge {seen[lone[1]]} at {lone[0] / 1000:.3f} ns only in the {side} trace"
    return compared, differing, first, unknown


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def run_names(plusargs):
    names = []
    for words in plusargs:
        values = dict(re.findall(r"\+(\w+)=(\S+)", words))
        name = values.get("test", "run") + (f"_seed{values['seed']}" if "seed" in values else "")
        if name in names:
            name = f"{name}_{len(names) + 1}"
        names.append(name)
    return names


def simulate_side(folder, side, sources, bench, words, timeout):
    trace = os.path.join(folder, f"{side}.trace")
    if os.path.isfile(trace):
        os.remove(trace)
    try:
        status, text = simulate(folder, side, sources, [bench["top"]],
                                words.split() + [f"+port_trace={os.path.abspath(trace)}"], timeout=timeout)
    except CheckError as error:
        return None, str(error), trace
    verdict = bench_verdict(text)
    if verdict is None:
        return None, f"{side} run did not end normally (exit {status}, log {folder}/{side}.log)", trace
    if status != 0:
        return None, f"{side} run ended with exit {status} (log {folder}/{side}.log)", trace
    return verdict, None, trace


def compare_run(name, words, sources, bench, widths, clocks, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    row = {"name": name, "words": words, "compared": {}, "differing": 0, "unknown": 0, "faults": []}
    traces = {}
    for side in ("base", "tree"):
        verdict, fault, trace = simulate_side(folder, side, sources[side], bench, words, timeout)
        row[f"{side}_verdict"] = verdict or "none"
        if fault:
            row["faults"].append(fault)
            continue
        if verdict != "BENCH PASS":
            row["faults"].append(f"{side} testbench: {verdict}")
        traces[side] = trace

    # A run that failed its testbench is still compared, to show where
    edges = {}
    for side, trace in traces.items():
        try:
            edges[side] = read_trace(trace, widths, clocks)
        except CheckError as error:
            row["faults"].append(str(error))
    if len(edges) == 2 and edges["base"][1] != edges["tree"][1]:
        row["faults"].append("the traces list the ports in different orders")
    elif len(edges) == 2:
        compared, differing, first, unknown = compare(edges["base"][0], edges["tree"][0], edges["base"][1])
        row.update(compared=compared, differing=differing, unknown=unknown)
        if differing:
            row["faults"].append(f"{differing} edges differ, first {first}")
        elif edges["base"][2] != edges["tree"][2]:
            row["faults"].append(f"runs end at {edges['base'][2] / 1000:.3f} ns (base) and "
                                 f"{edges['tree'][2] / 1000:.3f} ns (tree)")
    return row


def write_summary(path, rows, names, base, clocks, widths, seconds):
    lines = [f"Port comparison of base {base} and the tree, {len(widths)} ports ({sum(widths.values())} bits) "
             f"at each edge", ""]
    header = f"{'Run':<16} {'Result':<6} " + " ".join(f"{clock:>9}" for clock in clocks)
    lines.append(f"{header} {'Unknown':>8} {'Differ':>7}  Testbench (base, tree)")
    for name in names:
        row = rows.get(name)
        if row is None:
            lines.append(f"{name:<16} {'FAIL':<6} not simulated")
            continue
        result = "FAIL" if row["faults"] else "PASS"
        counts = " ".join(f"{row['compared'].get(clock, 0):>9}" for clock in clocks)
        lines.append(f"{name:<16} {result:<6} {counts} {row['unknown']:>8} {row['differing']:>7}  "
                     f"{row['base_verdict']}, {row['tree_verdict']}")
    lines.append("")
    for name in names:
        for fault in rows[name]["faults"] if name in rows else ["not simulated"]:
            lines.append(f"{name}: {fault}")
    lines.append(f"Wall time {seconds:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Every testbench run on the base commit's RTL and on the tree's, every port of the top "
                    "compared at each clock edge.",
        epilog="Seen to fail: make compare-ports COMPARE_TREE_RTL=build/compare_late/rtl (m_axis_tdata one "
               "cycle late) and COMPARE_BASE=0000000 (run record compare-1).")
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--base", required=True, help="commit of the base RTL")
    parser.add_argument("--tree-rtl", required=True, help="folder that stands for rtl/ on the tree side")
    parser.add_argument("--monitor", required=True, help="port trace module, bound to the top")
    parser.add_argument("--id-file", required=True)
    parser.add_argument("--id", required=True, metavar="OLD=NEW", help="ID constant set in the base copy")
    parser.add_argument("--bench", action="append", default=[],
                        help="testbench file in place of the design's, on both sides")
    parser.add_argument("--timeout", type=float, required=True, help="seconds a simulation may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    design = json.load(open(args.design))
    bench = design["bench"]
    if args.bench:
        bench = dict(bench, files=args.bench)
    clocks = [clock["port"] for clock in design["clocks"]]
    id_old, id_new = args.id.split("=", 1)

    # Nothing of an earlier run may stand in for this one
    summary = os.path.join(args.out, "summary.txt")
    runs_folder = os.path.join(args.out, "runs")
    base_folder = os.path.join(args.out, "base")
    for folder in (runs_folder, base_folder):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    if os.path.isfile(summary):
        os.remove(summary)
    os.makedirs(args.out, exist_ok=True)

    base, base_files = extract_base(args.base, args.design, design["files"], args.id_file, id_old, id_new,
                                    base_folder)
    print(f"  base {base}, {len(base_files)} RTL files, {args.id_file} ID set to {id_new}")
    files = {"base": base_files, "tree": tree_sources(design["files"], args.tree_rtl)}
    print(f"  tree RTL from {args.tree_rtl}/")

    widths = dict(top_ports(files["tree"], design["top"]))
    if dict(top_ports(files["base"], design["top"])) != widths:
        raise CheckError(f"the ports of {design['top']} differ between base and tree")
    if dict(top_ports([args.monitor], "port_trace")) != widths:
        raise CheckError(f"the ports of {args.monitor} are not those of {design['top']}")
    print(f"  {len(widths)} ports, {sum(widths.values())} bits, traced at each rising edge of "
          f"{' and '.join(clocks)}")

    sources = {side: kit_models() + files[side] + bench["files"] + [args.monitor] for side in files}
    names = run_names(bench["plusargs"])
    rows = {}
    for name, words in zip(names, bench["plusargs"]):
        row = compare_run(name, words, sources, bench, widths, clocks, os.path.join(runs_folder, name),
                          args.timeout)
        rows[name] = row
        counts = ", ".join(f"{row['compared'].get(clock, 0)} {clock}" for clock in clocks)
        print(f"  {name}: {'FAIL' if row['faults'] else 'PASS'}, edges compared {counts}, "
              f"{row['differing']} differ")
        for fault in row["faults"]:
            print(f"    {fault}")

    seconds = time.time() - start
    write_summary(summary, rows, names, base, clocks, widths, seconds)
    print(f"  summary {summary}, {seconds:.0f} s")
    failed = [name for name in names if name not in rows or rows[name]["faults"]]
    if failed:
        fail(f"compare-ports: {len(failed)} of {len(names)} runs: {' '.join(failed)}")
    print(f"PASS compare-ports: {len(names)} runs, every port equal at every edge")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"compare-ports: {error}")
