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
from gatelevel import CheckError, fail, kit_models, read_netlist, simulate, trace_chains  # noqa: E402

CHANNEL_CHAINS = 4
PARTITIONS = [f"u_chan{index}" for index in range(4)]
SHIFT_MHZ = 20.0


def chain_route(index):
    if index < 16:
        return f"u_chan{index // 4} chain {index % 4}"
    return "top, apb_clk" if index == 19 else "top, core_clk"


def write_report(path, chains, results, verdict):
    shifted = {int(row[0]): row for row in results}
    lines = ["Scan chains traced in the netlists and shifted in simulation", ""]
    lines.append(f"{'Chain':>5}  {'Length':>6}  Inverted  {'Route':<17} {'Compared':>8}  {'Wrong':>5}")
    for chain in chains:
        index = chain["chain"]
        row = shifted.get(index)
        compared, wrong = (row[2], row[3]) if row else ("-", "-")
        lines.append(f"{index:>5}  {chain['length']:>6}  {chain['inverted']:>8}  {chain_route(index):<17} "
                     f"{compared:>8}  {wrong:>5}")
    longest = max(chain["length"] for chain in chains)
    lines.append("")
    lines.append(f"{sum(chain['length'] for chain in chains)} flops on {len(chains)} chains. The longest holds "
                 f"{longest}, so a load takes {longest} shift cycles, {longest / SHIFT_MHZ:.1f} us at "
                 f"{SHIFT_MHZ:.0f} MHz.")
    lines.append(f"Shift simulation: SCAN {verdict}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift of every chain on the netlists of both levels.",
        epilog="Seen to fail: make check-scan SCAN_CHANNEL_NETLIST=build/scripts/bad/eq_channel_cut.v "
               "(a partition netlist with one SCD pin cut, see the verification datasheet).")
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
    top_chains, top_unchained = trace_chains(top, 20, block)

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

    # Shift simulation
    plusargs = []
    for chain in top_chains:
        plusargs += [f"+length{chain['chain']}={chain['length']}", f"+inverted{chain['chain']}={chain['inverted']}"]
    sources = kit_models() + [args.channel, args.top, args.bench]
    status, text = simulate(args.out, "scan_shift", sources, ["scan_shift_tb"], plusargs, netlist=True)
    results = re.findall(r"^CHAIN\s+(\d+) length\s+(\d+) compared (\d+) wrong (\d+) first (-?\d+)", text, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL.*)$", text, re.M)
    if status != 0 or verdict is None or len(results) != 20:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"scan: simulation did not complete (exit {status}, log {args.out}/scan_shift.log)")
    write_report(report, top_chains, results, verdict.group(1))
    print(f"  report {report}")
    for chain, length, compared, wrong, first in results:
        if int(wrong):
            print(f"  chain {chain}: {wrong} of {compared} bits wrong, first at shift cycle {first}")
    if verdict.group(1) != "PASS":
        fail(f"scan: {verdict.group(1)}")
    print(f"PASS scan: 20 chains, {sum(int(row[1]) for row in results)} flops, pattern arrived after each chain's length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"scan: {error}")
