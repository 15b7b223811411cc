#!/usr/bin/env python3
# ==========================================================================
# check_capture.py
# Scan capture simulation against directly set flop states
# ==========================================================================

import argparse
import itertools
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (KIT_REF, LOCKUP, SCAN_FLOP, SRAM_MASTERS, CheckError, compile_function, fail,  # noqa: E402
                       flatten, kit_liberty, kit_models, path_speller, read_liberty, read_netlist, simulate,
                       trace_chains)

CHAINS = 20
CHANNEL_CHAINS = 4
PARTITIONS = [f"u_chan{index}" for index in range(4)]
PARTS = ["top"] + PARTITIONS
DOMAINS = ["core_clk", "apb_clk"]
CLOCK_GATE = re.compile(r"sg13g2_slgcp\w*")

# Pin values in capture
CAPTURE_PINS = {"test_mode": 1, "scan_en": 0, "core_rst_n": 1, "apb_rst_n": 1, "mbist_en": 0}

# Cells without a Liberty function
FLOP_INPUT = "(D*!SCE)+(SCD*SCE)"
GATE_OUTPUT = "CLK*(GATE+SCE)"
LOCKUP_OUTPUT = "D*RESET_B"


def part_of(path):
    head = path.split("/", 1)[0]
    return head if "/" in path and head in PARTITIONS else "top"


def unspelled(text):
    return "/".join(part[1:] if part.startswith("\\") else part for part in text.split("/"))


# --------------------------------------------------------------------------
# Cell views for the cone analysis
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, kind, inputs=(), outputs=None):
        self.kind = kind
        self.inputs = list(inputs)
        self.outputs = outputs or {}


def memory_outputs(master):
    path = os.path.join(KIT_REF, "sg13g2_sram", "verilog", f"{master}.v")
    if not os.path.isfile(path):
        raise CheckError(f"SRAM model {path} is missing")
    text = open(path).read()
    return re.findall(r"^\s*output\s+(?:(?:wire|reg)\s+)?(?:\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M)


def cell_views(masters, library):
    views = {}
    for master in masters:
        if SCAN_FLOP.fullmatch(master):
            views[master] = Cell("flop", ["D", "SCD", "SCE"], {"*": compile_function(FLOP_INPUT)})
        elif CLOCK_GATE.fullmatch(master):
            views[master] = Cell("logic", ["CLK", "GATE", "SCE"], {"GCLK": compile_function(GATE_OUTPUT)})
        elif LOCKUP.fullmatch(master):
            # A lockup latch stands open in capture, so it is taken as a buffer.
            views[master] = Cell("logic", ["D", "RESET_B"], {"Q": compile_function(LOCKUP_OUTPUT)})
        elif master in SRAM_MASTERS:
            outputs = memory_outputs(master)
            if not outputs:
                raise CheckError(f"no outputs found in the model of {master}")
            views[master] = Cell("memory", outputs={name: None for name in outputs})
        elif master in library:
            pins = library[master]
            outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
            if any(function is None for function in outputs.values()):
                raise CheckError(f"cell {master} has an output without a function")
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            views[master] = Cell("logic", inputs, {pin: compile_function(text) for pin, text in outputs.items()})
        else:
            raise CheckError(f"no function known for master {master}")
    return views


# --------------------------------------------------------------------------
# Flat netlist: clocks and SRAM cones
# --------------------------------------------------------------------------

class Flat:
    def __init__(self, modules, library):
        self.leaves, self.canonical = flatten(modules, "urial_eq")
        self.views = cell_views(sorted({master for master, _, _ in self.leaves}), library)
        self.drivers = {}
        self.loads = {}
        for index, (master, path, pins) in enumerate(self.leaves):
            view = self.views[master]
            outputs = ["Q"] if view.kind == "flop" else list(view.outputs)
            for pin, bits in pins.items():
                for bit in bits:
                    if bit == "'const":
                        continue
                    if pin in outputs:
                        if bit in self.drivers:
                            raise CheckError(f"net {bit} has two drivers")
                        self.drivers[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))

    def pin_net(self, index, pin):
        bits = self.leaves[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def clock_root(self, index, roots):
        net = self.pin_net(index, "CLK")
        inversions, seen = 0, set()
        while net not in roots:
            if net is None or net == "'const" or net in seen:
                return None, f"clock pin of {self.leaves[index][1]} is tied or loops"
            seen.add(net)
            if net not in self.drivers:
                return None, f"clock net {net} of {self.leaves[index][1]} has no driver"
            driver, pin = self.drivers[net]
            master, path, pins = self.leaves[driver]
            view = self.views[master]
            if CLOCK_GATE.fullmatch(master):
                net = self.pin_net(driver, "CLK")
                continue
            if view.kind != "logic" or len(view.inputs) != 1:
                return None, f"clock of {self.leaves[index][1]} passes {master} {path}"
            source = view.inputs[0]
            table = [view.outputs[pin]({source: value}) for value in (0, 1)]
            if table not in ([0, 1], [1, 0]):
                return None, f"clock of {self.leaves[index][1]} passes {master} {path}"
            inversions += table == [1, 0]
            net = self.pin_net(driver, source)
        return roots[net], (f"clock of {self.leaves[index][1]} is inverted" if inversions % 2 else None)

    def constants(self):
        values = {}
        queue = []
        for port, value in CAPTURE_PINS.items():
            values[self.canonical(port)] = value
            queue.append(self.canonical(port))
        for index, (master, path, pins) in enumerate(self.leaves):
            view = self.views[master]
            if view.kind == "logic" and not view.inputs:
                for pin, function in view.outputs.items():
                    net = self.pin_net(index, pin)
                    if net and net != "'const":
                        values[net] = function({})
                        queue.append(net)
        while queue:
            net = queue.pop()
            for index, _ in self.loads.get(net, []):
                master, path, pins = self.leaves[index]
                view = self.views[master]
                if view.kind != "logic":
                    continue
                for pin, function in view.outputs.items():
                    target = self.pin_net(index, pin)
                    if target is None or target in values or target == "'const":
                        continue
                    known = {name: values.get(self.pin_net(index, name)) for name in view.inputs}
                    free = [name for name, value in known.items() if value is None]
                    results = set()
                    for choice in itertools.product((0, 1), repeat=len(free)):
                        known.update(zip(free, choice))
                        results.add(function(known))
                        if len(results) > 1:
                            break
                    if len(results) == 1:
                        values[target] = results.pop()
                        queue.append(target)
        return values

    def sram_cones(self, values):
        """SRAMs that each scan flop's capture depends on, with the flop pins
        that see them."""
        memories = [index for index, (master, _, _) in enumerate(self.leaves)
                    if self.views[master].kind == "memory"]
        depends = {}
        queue = []
        for bit, index in enumerate(memories):
            master, path, pins = self.leaves[index]
            for pin in self.views[master].outputs:
                for net in pins.get(pin, []):
                    if net != "'const":
                        depends[net] = depends.get(net, 0) | (1 << bit)
                        queue.append(net)
        sensitive_cache = {}

        def sensitive(index, function, pin, inputs):
            known = tuple((name, values.get(self.pin_net(index, name))) for name in inputs if name != pin)
            key = (id(function), pin, known)
            if key not in sensitive_cache:
                fixed = {name: value for name, value in known if value is not None}
                free = [name for name, value in known if value is None]
                answer = False
                for choice in itertools.product((0, 1), repeat=len(free)):
                    fixed.update(zip(free, choice))
                    if function({**fixed, pin: 0}) != function({**fixed, pin: 1}):
                        answer = True
                        break
                sensitive_cache[key] = answer
            return sensitive_cache[key]

        masked = {}
        while queue:
            net = queue.pop()
            mask = depends[net]
            for index, pin in self.loads.get(net, []):
                master, path, pins = self.leaves[index]
                view = self.views[master]
                if view.kind == "flop":
                    if pin in ("CLK", "RESET_B") or (pin in view.inputs and
                                                     sensitive(index, view.outputs["*"], pin, view.inputs)):
                        sources, through = masked.get(path, (0, set()))
                        masked[path] = (sources | mask, through | {pin})
                elif view.kind == "logic":
                    for output, function in view.outputs.items():
                        target = self.pin_net(index, output)
                        if target is None or target == "'const" or target in values:
                            continue
                        if not sensitive(index, function, pin, view.inputs):
                            continue
                        if depends.get(target, 0) | mask != depends.get(target, 0):
                            depends[target] = depends.get(target, 0) | mask
                            queue.append(target)
        names = [self.leaves[index][1] for index in memories]
        return {path: ([names[bit] for bit in range(len(names)) if sources >> bit & 1], sorted(through))
                for path, (sources, through) in masked.items()}


# --------------------------------------------------------------------------
# Order file
# --------------------------------------------------------------------------

ORDER_HEAD = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$")


def write_order(path, chains, spelled):
    lines = ["# Scan chains of urial_eq, flops listed from scan_in to scan_out",
             "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then one flop a line", ""]
    for chain in chains:
        lines.append(f"chain {chain['chain']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                     f"{len(chain['flops'])}")
        lines += [spelled(name) for name in chain["flops"]]
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_order(path, scan_flops):
    if not os.path.isfile(path):
        raise CheckError(f"order file {path} is missing")
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        head = ORDER_HEAD.match(line)
        if head:
            index, scan_in, scan_out, clock, length = head.groups()
            chains.append({"chain": int(index), "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                           "length": int(length), "flops": [], "names": []})
        elif chains and len(line.split()) == 1:
            chains[-1]["flops"].append(unspelled(line))
            chains[-1]["names"].append(line)
        else:
            raise CheckError(f"{path} line {number} is neither a chain head nor a flop: {line[:60]}")
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {[chain['chain'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    listed = [name for chain in chains for name in chain["flops"]]
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path} chain {chain['chain']} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
        if chain["clock"] not in DOMAINS:
            raise CheckError(f"{path} chain {chain['chain']} has clock {chain['clock']}")
    if len(set(listed)) != len(listed):
        raise CheckError(f"{path} lists a flop twice")
    unknown = set(listed) - scan_flops
    missing = scan_flops - set(listed)
    if unknown or missing:
        example = sorted(unknown or missing)[0]
        raise CheckError(f"{path}: {len(unknown)} names are no scan flop and {len(missing)} scan flops are "
                         f"missing, such as {example}")
    return chains


def write_masked(path, masked, count_by_sram, spelled):
    lines = ["# Scan flops whose capture depends on SRAM read data, with the flop pins that see it",
             f"# {len(masked)} flops", "# FLOP PINS SRAM...", ""]
    for flop in sorted(masked):
        memories, pins = masked[flop]
        lines.append(f"{spelled(flop)} {','.join(pins)} {' '.join(spelled(name) for name in memories)}")
    lines += ["", "# Flops by SRAM"]
    lines += [f"#   {spelled(name):<48} {count:>5}" for name, count in sorted(count_by_sram.items())]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_access(path, order, forces=True):
    """Per-flop force, release and sampling of the capture testbench. The
    scan run takes the module without forces, because a net that can be
    forced slows every cycle of the simulation, forced or not."""
    flops = [name for chain in order for name in chain["names"]]
    references = []
    for name in flops:
        words = ["scan_capture_tb", "dut"] + name.split("/")
        references.append(".".join(word + " " if word.startswith("\\") else word for word in words))
    title = "Flop access of the capture testbench" + ("" if forces else ", without forces")
    lines = ["// " + "=" * 74, f"// {os.path.basename(path)}", f"// {title}", "// " + "=" * 74,
             "`timescale 1ns / 1ps", "", "module scan_capture_flops;", "",
             f"  localparam int FLOPS = {len(flops)};", "", "  bit   state   [FLOPS];", "  logic sampled [FLOPS];",
             "", "  task automatic force_flops();"]
    if forces:
        lines += [f"    force {reference}.int_fwire_d = state[{index}];" for index, reference in enumerate(references)]
    lines += ["  endtask", "", "  task automatic release_flops();"]
    if forces:
        lines += [f"    release {reference}.int_fwire_d;" for reference in references]
    lines += ["  endtask", "", "  task automatic sample_flops();"]
    lines += [f"    sampled[{index}] = {reference}.Q;" for index, reference in enumerate(references)]
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^CHAIN\s+(\d+) length\s+(\d+) compared (\d+) mismatches (\d+)$", re.M)
GROUP_LINE = re.compile(r"^(DOMAIN|PARTITION) (\S+) patterns (\d+) compared (\d+) mismatches (\d+) masked (\d+)$",
                        re.M)
HEAD_LINE = re.compile(r"^CAPTURE flops (\d+) masked (\d+) chains (\d+) patterns (\d+)$", re.M)
REFERENCE_LINE = re.compile(r"^REFERENCE patterns (\d+) flops (\d+) seed (\d+)$", re.M)
EXIT_LINE = re.compile(r"^EXIT mbist_done (\S+) after the reset release$", re.M)
BIST_LINE = re.compile(r"^BIST done after (\d+) core cycles, mbist_fail (\S+)$", re.M)
VERDICT_LINE = re.compile(r"^CAPTURE (PASS|FAIL.*)$", re.M)
MISMATCH_LINE = re.compile(r"^MISMATCH .*$", re.M)


def parse_results(text, flop_count, masked_count, patterns):
    problems = []
    head = HEAD_LINE.search(text)
    chains = {int(row[0]): tuple(int(value) for value in row[1:]) for row in CHAIN_LINE.findall(text)}
    groups = {(kind, name): tuple(int(value) for value in rest) for kind, name, *rest in GROUP_LINE.findall(text)}
    exit_line = EXIT_LINE.search(text)
    bist = BIST_LINE.search(text)
    verdict = VERDICT_LINE.search(text)
    if head is None:
        problems.append("no CAPTURE head line")
    elif (int(head.group(1)), int(head.group(2)), int(head.group(3))) != (flop_count, masked_count, CHAINS):
        problems.append(f"testbench read {head.group(1)} flops, {head.group(2)} masked, {head.group(3)} chains")
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chain lines for {sorted(chains)}")
    for domain in DOMAINS:
        if ("DOMAIN", domain) not in groups:
            problems.append(f"no line for domain {domain}")
        elif groups[("DOMAIN", domain)][0] < patterns:
            problems.append(f"{domain} had {groups[('DOMAIN', domain)][0]} patterns")
    for part in PARTS:
        if ("PARTITION", part) not in groups:
            problems.append(f"no line for {part}")
        elif groups[("PARTITION", part)][1] == 0:
            problems.append(f"{part} had no compared bit")
    for chain, (length, compared, mismatches) in chains.items():
        if compared == 0:
            problems.append(f"chain {chain} had no compared bit")
    if not problems:
        by_domain = [groups[("DOMAIN", domain)] for domain in DOMAINS]
        by_part = [groups[("PARTITION", part)] for part in PARTS]
        for column, label in ((1, "compared"), (2, "mismatches"), (3, "masked")):
            if sum(row[column] for row in by_domain) != sum(row[column] for row in by_part):
                problems.append(f"{label} by domain and by partition disagree")
        if sum(row[1] for row in chains.values()) != sum(row[1] for row in by_domain):
            problems.append("compared bits by chain and by domain disagree")
        total = sum(row[0] for row in by_domain)
        if sum(row[1] + row[3] for row in by_domain) != total * flop_count:
            problems.append("compared and masked bits do not cover every flop of every pattern")
    if exit_line is None:
        problems.append("no mbist_done line after the test mode exit")
    elif exit_line.group(1) != "0":
        problems.append(f"mbist_done {exit_line.group(1)} after the reset release")
    if bist is None:
        problems.append("mbist_done never rose in the BIST run")
    elif bist.group(2) != "0":
        problems.append(f"mbist_fail {bist.group(2)} after the BIST run")
    if verdict is None:
        problems.append("no verdict line")
    return {"head": head, "chains": chains, "groups": groups, "bist": bist, "verdict": verdict,
            "mismatch_lines": MISMATCH_LINE.findall(text)}, problems


def write_report(path, order, masked, count_by_sram, results, timing, spelled):
    lines = ["Scan capture on the final netlists of urial_eq and eq_channel", ""]
    lines.append(f"{'Chain':>5}  {'Scan in':<12} {'Scan out':<13} {'Clock':<9} {'Length':>6}  {'Compared':>8}  "
                 f"{'Mismatches':>10}")
    for chain in order:
        length, compared, mismatches = results["chains"][chain["chain"]]
        lines.append(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['clock']:<9} "
                     f"{length:>6}  {compared:>8}  {mismatches:>10}")
    lines.append("")
    lines.append(f"{len(masked)} scan flops depend on SRAM read data in capture and are never compared.")
    lines.append(f"{'SRAM':<52} {'Flops':>5}")
    lines += [f"{spelled(name):<52} {count:>5}" for name, count in sorted(count_by_sram.items())]
    lines.append("")
    lines.append(f"{'Group':<10} {'Name':<9} {'Patterns':>8}  {'Compared':>9}  {'Mismatches':>10}  {'Masked':>7}")
    for kind, names in (("DOMAIN", DOMAINS), ("PARTITION", PARTS)):
        for name in names:
            patterns, compared, mismatches, skipped = results["groups"][(kind, name)]
            lines.append(f"{kind.lower():<10} {name:<9} {patterns:>8}  {compared:>9,}  {mismatches:>10}  "
                         f"{skipped:>7,}")
    lines.append("")
    bist = results["bist"]
    lines.append(f"BIST after the test mode exit: mbist_done after {bist.group(1)} core cycles, "
                 f"mbist_fail {bist.group(2)}.")
    lines.append(f"Run time: {timing['analysis']:.0f} s for the netlist analysis, {timing['reference']:.0f} s "
                 f"for the reference run, {timing['simulation'] - timing['reference']:.0f} s for the scan run, "
                 f"{timing['total']:.0f} s in all.")
    lines.append(f"Verdict: CAPTURE {results['verdict'].group(1)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Scan capture of both domains on the netlists of both levels, checked against flop "
                    "states set directly.",
        epilog="Seen to fail: make check-capture CAPTURE_ORDER=FILE with FILE from "
               "'scripts/damage.py order-swap ORDER FILE' (two flops of chain 16 swapped), or "
               "CAPTURE_CHANNEL_NETLIST from 'scripts/damage.py scan-select' (one scan select tied low).")
    parser.add_argument("--top", required=True, help="netlist of urial_eq")
    parser.add_argument("--channel", required=True, help="netlist of eq_channel")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=16, help="patterns a capture domain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--order", help="order file for the simulation in place of the traced one")
    parser.add_argument("--liberty", help="cell library with the cell functions")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    args = parser.parse_args()

    started = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "report.txt")
    if os.path.isfile(report):
        os.remove(report)
    if args.patterns < 1:
        raise CheckError("at least one pattern a domain is needed")

    # Chain trace
    modules = read_netlist(args.channel)
    modules.update(read_netlist(args.top))
    channel = modules.get("eq_channel")
    top = modules.get("urial_eq")
    if channel is None or top is None:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    channel_chains, channel_unchained = trace_chains(channel, CHANNEL_CHAINS)
    blocks = {"eq_channel": [(chain["length"], chain["inverted"]) for chain in channel_chains]}
    orders = {"eq_channel": [chain["flops"] for chain in channel_chains]}
    top_chains, top_unchained = trace_chains(top, CHAINS, blocks, orders)
    spelled = path_speller(modules, "urial_eq")

    faults = [f"eq_channel chain {chain['chain']} {chain['fault']}" for chain in channel_chains if chain["fault"]]
    faults += [f"urial_eq chain {chain['chain']} {chain['fault']}" for chain in top_chains if chain["fault"]]
    partitions = sorted(name for master, name, _ in top.instances if master == "eq_channel")
    if partitions != PARTITIONS:
        faults.append(f"partitions found {partitions}, expected {PARTITIONS}")
    slashed = [name for module in (channel, top) for master, name, _ in module.instances
               if SCAN_FLOP.fullmatch(master) and "/" in name]
    if slashed:
        faults.append(f"scan flop name {slashed[0]} holds the hierarchy separator '/'")
    if channel_unchained or top_unchained:
        faults.append(f"{len(channel_unchained)} eq_channel and {len(top_unchained)} urial_eq scan flops on no chain")
    for chain in top_chains:
        if not chain["fault"] and any(parity for _, parity in chain["flops"] or []):
            faults.append(f"chain {chain['chain']} inverts between flops, which the testbench does not follow")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail("capture: chain trace")

    # Clocks of the chains
    library = read_liberty(args.liberty or kit_liberty())
    flat = Flat(modules, library)
    roots = {flat.canonical(port): port for port in DOMAINS}
    leaf_of = {path: index for index, (master, path, _) in enumerate(flat.leaves)
               if SCAN_FLOP.fullmatch(master)}
    traced = []
    for chain in top_chains:
        clocks = set()
        for name, _ in chain["flops"]:
            root, problem = flat.clock_root(leaf_of[name], roots)
            if problem:
                faults.append(problem)
            clocks.add(root)
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {chain['chain']} flops are clocked by {sorted(str(clock) for clock in clocks)}")
        traced.append({"chain": chain["chain"], "scan_in": f"scan_in[{chain['chain']}]",
                       "scan_out": f"scan_out[{chain['chain']}]", "clock": sorted(map(str, clocks))[0],
                       "flops": [name for name, _ in chain["flops"]]})
    if faults:
        for fault in sorted(set(faults))[:12]:
            print(f"  {fault}")
        fail("capture: chain clocks")
    traced_order = os.path.join(args.out, "chain_order.txt")
    write_order(traced_order, traced, spelled)

    # Flops that see SRAM read data
    values = flat.constants()
    for port, value in CAPTURE_PINS.items():
        if values.get(flat.canonical(port)) != value:
            raise CheckError(f"capture value of {port} did not hold")
    masked = flat.sram_cones(values)
    count_by_sram = {}
    for memories, _ in masked.values():
        for name in memories:
            count_by_sram[name] = count_by_sram.get(name, 0) + 1
    masked_file = os.path.join(args.out, "masked_flops.txt")
    write_masked(masked_file, masked, count_by_sram, spelled)
    analysis = time.monotonic() - started

    print(f"{'Chain':>5}  {'Clock':<9} {'Length':>6}  Route")
    for chain in traced:
        route = f"u_chan{chain['chain'] // 4} chain {chain['chain'] % 4}" if chain["chain"] < 16 else "top"
        print(f"{chain['chain']:>5}  {chain['clock']:<9} {len(chain['flops']):>6}  {route}")
    print(f"  order file {traced_order}")
    by_part = {part: sum(1 for flop in masked if part_of(flop) == part) for part in PARTS}
    print(f"  {len(masked)} scan flops depend on SRAM read data in capture: "
          + ", ".join(f"{part} {count}" for part, count in by_part.items()) + f" ({masked_file})")

    # Flop access from the order file
    order_file = os.path.abspath(args.order) if args.order else traced_order
    order = read_order(order_file, set(leaf_of))
    if args.order:
        print(f"  simulation takes its chain order from {order_file}")
    access = os.path.join(args.out, "scan_capture_flops.sv")
    write_access(access, order)
    unforced = os.path.join(args.out, "scan_capture_flops_unforced.sv")
    write_access(unforced, order, forces=False)

    # Reference run
    netlists = kit_models() + [args.channel, args.top]
    pattern_file = os.path.join(os.path.abspath(args.out), "patterns.txt")
    if os.path.isfile(pattern_file):
        os.remove(pattern_file)
    plusargs = [f"+order={order_file}", f"+masked={os.path.abspath(masked_file)}", f"+patterns={args.patterns}",
                f"+seed={args.seed}", f"+pattern_file={pattern_file}"]
    simulation_start = time.monotonic()
    status, text = simulate(args.out, "scan_capture_reference", netlists + [access, args.bench],
                            ["scan_capture_tb"], plusargs + ["+phase=reference"], netlist=True, timeout=args.timeout)
    written = REFERENCE_LINE.search(text)
    if status != 0 or written is None or not re.search(r"^CAPTURE REFERENCE DONE$", text, re.M):
        print("\n".join(text.splitlines()[-15:]))
        fail(f"capture: reference run did not complete (exit {status}, log {args.out}/scan_capture_reference.log)")
    if tuple(int(value) for value in written.groups()) != (2 * args.patterns, len(leaf_of), args.seed):
        fail(f"capture: reference run wrote {written.group(1)} patterns of {written.group(2)} flops "
             f"with seed {written.group(3)}")
    reference_time = time.monotonic() - simulation_start
    print(f"  reference run: {written.group(1)} patterns set directly, {reference_time:.0f} s")

    # Scan run
    status, text = simulate(args.out, "scan_capture", netlists + [unforced, args.bench], ["scan_capture_tb"],
                            plusargs + ["+phase=scan"], netlist=True, timeout=args.timeout)
    simulation = time.monotonic() - simulation_start
    results, problems = parse_results(text, len(leaf_of), len(masked), args.patterns)
    if status != 0:
        problems.insert(0, f"simulation exit {status}")
    for line in results["mismatch_lines"][:10]:
        print(f"  {line}")
    for line in re.findall(r"^(?:DOMAIN|PARTITION) .*$", text, re.M):
        print(f"  {line}")
    if problems:
        if results["verdict"] is None:
            print("\n".join(text.splitlines()[-15:]))
        for problem in problems:
            print(f"  {problem}")
        fail(f"capture: simulation incomplete or wrong (log {args.out}/scan_capture.log)")
    timing = {"analysis": analysis, "reference": reference_time, "simulation": simulation,
              "total": time.monotonic() - started}
    write_report(report, order, masked, count_by_sram, results, timing, spelled)
    print(f"  report {report}")
    verdict = results["verdict"].group(1)
    mismatches = sum(results["groups"][("DOMAIN", domain)][2] for domain in DOMAINS)
    if verdict != "PASS" or mismatches:
        fail(f"capture: {mismatches} mismatches, CAPTURE {verdict}")
    compared = sum(results["groups"][("DOMAIN", domain)][1] for domain in DOMAINS)
    patterns = sum(results["groups"][("DOMAIN", domain)][0] for domain in DOMAINS)
    print(f"PASS capture: {patterns} patterns, {compared:,} bits compared, {len(masked)} flops masked, "
          f"BIST passed after the exit, {timing['total']:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"capture: {error}")
