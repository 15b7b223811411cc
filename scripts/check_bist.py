#!/usr/bin/env python3
# ==========================================================================
# check_bist.py
# Testbench BIST run on the netlists of both levels
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, bench_verdict, fail, kit_models, read_netlist, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="The testbench's bist run on the netlists, partitions as netlists.",
        epilog="Seen to fail: make check-bist BIST_CHANNEL_NETLIST=build/scripts/bad/eq_channel_bist.v "
               "(FIR SRAM read data bit 0 tied low, see the verification datasheet).")
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The partition must stand as its netlist, not as RTL or a stub
    channel = read_netlist(args.channel).get("eq_channel")
    top = read_netlist(args.top).get("urial_eq")
    if channel is None or top is None:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    srams = [name for master, name, _ in channel.instances if master.startswith("RM_IHPSG13")]
    srams_top = [name for master, name, _ in top.instances if master.startswith("RM_IHPSG13")]
    partitions = [name for master, name, _ in top.instances if master == "eq_channel"]
    count = 4 * len(srams) + len(srams_top)
    print(f"  memories: {len(srams)} in each of {len(partitions)} partitions, {len(srams_top)} at the top")
    if len(partitions) != 4 or count != 14:
        raise CheckError(f"{count} SRAMs found in the netlists, expected 14")

    sources = kit_models() + [args.channel, args.top, args.bench, args.monitor]
    status, text = simulate(args.out, "bist", sources, ["urial_eq_tb", "bist_monitor"], ["+test=bist"],
                            netlist=True)
    for line in re.findall(r"^(?:ERROR|NOTE) .*$", text, re.M)[:12]:
        print(f"  {line}")
    results = re.findall(r"^BIST done after (\d+) core cycles, mbist_fail (\S+)$", text, re.M)
    verdict = bench_verdict(text)
    if verdict is None:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"bist: the run did not complete (exit {status}, log {args.out}/bist.log)")
    if not results:
        fail("bist: mbist_done never rose")
    cycles, flag = results[0]
    print(f"  first run: mbist_done after {cycles} core cycles, mbist_fail {flag}")
    if flag != "0":
        fail("bist: mbist_fail is not low")
    if verdict != "BENCH PASS" or status != 0:
        fail(f"bist: {verdict}")
    print("PASS bist: all 14 SRAMs pass March SS on the netlists")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"bist: {error}")
