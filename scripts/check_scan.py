#!/usr/bin/env python3
# ==========================================================================
# check_scan.py
# Shift simulation through all 20 scan chains
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, fail, is_spare, kit_models, path_speller, read_netlist, simulate,  # noqa: E402
                       trace_chains)

CHANNEL_CHAINS = 4
PARTITIONS = [f"u_chan{index}" for index in range(4)]
SHIFT_MHZ = 20.0


def chain_route(index):
    if index < 16:
        return f"u_chan{index // 4} chain {index % 4}"
    return "top, apb_clk" if index == 19 else "top, core_clk"


def spare_places(chains):
    """Spare flops on the chains as (path, chain, place from scan_in,
    inverted), in chain order."""
    return [(name, chain["chain"], place, parity)
            for chain in chains for place, (name, parity) in enumerate(chain["flops"], 1) if is_spare(name)]


def write_probe(path, spares, spelled):
    # The bench reads each spare flop's output through q[index]; the last
    # bit stands in when there is no spare.
    lines = ["// Outputs of the spare flops, written by check_scan.py", "module scan_spare_probe;",
             f"  wire [{len(spares)}:0] q;", f"  assign q[{len(spares)}] = 1'b0;"]
    for index, (name, *_) in enumerate(spares):
        words = spelled(name).split("/")
        reference = ".".join(f"{word} " if word.startswith("\\") else word for word in words)
        lines.append(f"  assign q[{index}] = scan_shift_tb.dut.{reference}.Q;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def spare_failed(row):
    _, zeros, ones, wrong = (int(value) for value in row)
    return wrong > 0 or zeros == 0 or ones == 0


def write_report(path, chains, results, spares, spare_results, verdict):
    shifted = {int(row[0]): row for row in results}
    lines = ["Scan chains traced in the netlists and shifted in simulation", ""]
    lines.append(f"{'Chain':>5}  {'Length':>6}  {'Spares':>6}  Inverted  {'Route':<17} {'Compared':>8}  {'Wrong':>5}")
    for chain in chains:
        index = chain["chain"]
        row = shifted.get(index)
        compared, wrong = (row[2], row[3]) if row else ("-", "-")
        count = sum(1 for spare in spares if spare[1] == index)
        lines.append(f"{index:>5}  {chain['length']:>6}  {count:>6}  {chain['inverted']:>8}  {chain_route(index):<17} "
                     f"{compared:>8}  {wrong:>5}")
    longest = max(chain["length"] for chain in chains)
    lines.append("")
    lines.append(f"{sum(chain['length'] for chain in chains)} flops on {len(chains)} chains, {len(spares)} of them "
                 f"spare flops. The longest chain holds {longest}, so a load takes {longest} shift cycles, "
                 f"{longest / SHIFT_MHZ:.1f} us at {SHIFT_MHZ:.0f} MHz.")
    lines.append("")
    lines.append("Each spare flop's output is compared with the bit due at its place in every shift cycle of the")
    lines.append("window. A spare passes when it carried both values and none wrong.")
    lines.append("")
    lines.append(f"{'Spare flop':<40} {'Chain':>5}  {'Place':>5}  {'Zeros':>5}  {'Ones':>5}  {'Wrong':>5}  Result")
    by_index = {int(row[0]): row for row in spare_results}
    for index, (name, chain, place, _) in enumerate(spares):
        row = by_index.get(index)
        if row is None:
            lines.append(f"{name:<40} {chain:>5}  {place:>5}  {'-':>5}  {'-':>5}  {'-':>5}  not run")
            continue
        result = "FAIL" if spare_failed(row) else "PASS"
        lines.append(f"{name:<40} {chain:>5}  {place:>5}  {row[1]:>5}  {row[2]:>5}  {row[3]:>5}  {result}")
    lines.append("")
    lines.append(f"Shift simulation: SCAN {verdict}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift of every chain on the netlists of both levels.",
        epilog="Seen to fail: make check-scan SCAN_CHANNEL_NETLIST=build/scripts/bad/eq_channel_cut.v "
               "(a partition netlist with one SCD pin cut, see the verification datasheet), and on a partition "
               "netlist with a spare flop's RESET_B tied low or left out of its chain.")
    parser.add_argument("--top", required=True, help="netlist of urial_eq")
    parser.add_argument("--channel", required=True, help="netlist of eq_channel")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = os.path.join(args.out, "chains.txt")
    if os.path.isfile(report):
        os.remove(report)

    # Chain trace
    channel = read_netlist(args.channel).get("eq_channel")
    top = read_netlist(args.top).get("urial_eq")
    if channel is None or top is None:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    channel_chains, channel_unchained = trace_chains(channel, CHANNEL_CHAINS)
    block = {"eq_channel": [(chain["length"], chain["inverted"]) for chain in channel_chains]}
    orders = {"eq_channel": [chain["flops"] for chain in channel_chains]}
    top_chains, top_unchained = trace_chains(top, 20, block, orders)

    faults = []
    for chain in channel_chains:
        if chain["fault"]:
            faults.append(f"eq_channel chain {chain['chain']} {chain['fault']}")
    for chain in top_chains:
        if chain["fault"]:
            faults.append(f"urial_eq chain {chain['chain']} {chain['fault']}")
        elif chain["length"] == 0:
            faults.append(f"urial_eq chain {chain['chain']} holds no flop")
    partitions = [name for master, name, _ in top.instances if master == "eq_channel"]
    if sorted(partitions) != PARTITIONS:
        faults.append(f"partitions found {sorted(partitions)}, expected {PARTITIONS}")
    if channel_unchained:
        faults.append(f"{len(channel_unchained)} eq_channel scan flops on no chain, such as {channel_unchained[0]}")
    if top_unchained:
        faults.append(f"{len(top_unchained)} urial_eq scan flops on no chain, such as {top_unchained[0]}")

    print(f"{'Chain':>5}  {'Length':>6}  Inverted  Route")
    for chain in top_chains:
        print(f"{chain['chain']:>5}  {chain['length']:>6}  {chain['inverted']:>8}  {chain_route(chain['chain'])}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail("scan: chain trace")

    # Spare flops and their places
    modules = read_netlist(args.channel)
    modules.update(read_netlist(args.top))
    spares = spare_places(top_chains)
    by_part = {}
    for name, *_ in spares:
        part = name.split("/")[0] if "/" in name else "top"
        by_part[part] = by_part.get(part, 0) + 1
    parts = ", ".join(f"{part} {count}" for part, count in sorted(by_part.items()))
    print(f"  {len(spares)} spare flops on the chains: {parts}")
    os.makedirs(args.out, exist_ok=True)
    probe = os.path.join(args.out, "scan_spare_probe.sv")
    write_probe(probe, spares, path_speller(modules, "urial_eq"))

    # Shift simulation
    plusargs = [f"+spares={len(spares)}"]
    for chain in top_chains:
        plusargs += [f"+length{chain['chain']}={chain['length']}", f"+inverted{chain['chain']}={chain['inverted']}"]
    for index, (_, chain, place, parity) in enumerate(spares):
        plusargs += [f"+spare_chain{index}={chain}", f"+spare_position{index}={place}",
                     f"+spare_inverted{index}={parity}"]
    sources = kit_models() + [args.channel, args.top, args.bench, probe]
    status, text = simulate(args.out, "scan_shift", sources, ["scan_shift_tb", "scan_spare_probe"], plusargs,
                            netlist=True)
    results = re.findall(r"^CHAIN\s+(\d+) length\s+(\d+) compared (\d+) wrong (\d+) first (-?\d+)", text, re.M)
    spare_results = re.findall(r"^SPARE\s+(\d+) zeros (\d+) ones (\d+) wrong (\d+)", text, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL.*)$", text, re.M)
    if status != 0 or verdict is None or len(results) != 20 or len(spare_results) != len(spares):
        print("\n".join(text.splitlines()[-20:]))
        fail(f"scan: simulation did not complete (exit {status}, log {args.out}/scan_shift.log)")
    write_report(report, top_chains, results, spares, spare_results, verdict.group(1))
    print(f"  report {report}")
    for chain, length, compared, wrong, first in results:
        if int(wrong):
            print(f"  chain {chain}: {wrong} of {compared} bits wrong, first at shift cycle {first}")
    for row in spare_results:
        if spare_failed(row):
            name = spares[int(row[0])][0]
            print(f"  spare {name}: {row[1]} zeros, {row[2]} ones, {row[3]} wrong")
    if verdict.group(1) != "PASS":
        fail(f"scan: {verdict.group(1)}")
    print(f"PASS scan: 20 chains, {sum(int(row[1]) for row in results)} flops, pattern arrived after each chain's "
          f"length; each of {len(spares)} spare flops shifted both values")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"scan: {error}")
