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

# BIST_FAIL bit of each memory, 3c + offset in partition c
CHANNEL_BITS = (("u_unpacker.", 0, "segment buffer"), ("u_correction.", 1, "correction"), ("u_fir.", 2, "FIR"))
TOP_BITS = (("u_merge.g_bank[0].", 12, "output buffer, even beats"), ("u_merge.g_bank[1].", 13,
                                                                     "output buffer, odd beats"))


def memory_rows(partitions, channel_srams, top_srams):
    rows = []
    for partition in sorted(partitions):
        channel = int(partition.removeprefix("u_chan"))
        for master, name in channel_srams:
            bit, memory = next(((3 * channel + offset, label) for prefix, offset, label in CHANNEL_BITS
                                if name.startswith(prefix)), (None, "unknown"))
            rows.append((bit, f"{memory}, channel {channel}", f"{partition}/{name}", master))
    for master, name in top_srams:
        bit, memory = next(((offset, label) for prefix, offset, label in TOP_BITS if name.startswith(prefix)),
                           (None, "unknown"))
        rows.append((bit, memory, name, master))
    return sorted(rows, key=lambda row: (row[0] is None, row[0] or 0))


def write_report(path, rows, cycles, flag, verdict):
    lines = ["Memory BIST (March SS) on the netlists", ""]
    lines.append(f"{'Bit':>3}  {'Memory':<28} {'Instance':<48} Master")
    for bit, memory, instance, master in rows:
        lines.append(f"{bit if bit is not None else '?':>3}  {memory:<28} {instance:<48} {master}")
    words = sorted({int(master.split("_")[3].split("x")[0]) for *_, master in rows})
    lines.append("")
    lines.append(f"March SS takes 22 operations a word, {', '.join(f'{22 * word:,}' for word in words)} for "
                 f"{', '.join(str(word) for word in words)} words. All memories run in lock step.")
    lines.append(f"mbist_done rose {cycles} core cycles after mbist_en, with mbist_fail {flag}.")
    lines.append(f"Testbench verdict: {verdict}. It reads BIST_FAIL as 0 after the run, so every bit above")
    lines.append("was clear.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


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

    report = os.path.join(args.out, "report.txt")
    if os.path.isfile(report):
        os.remove(report)

    # The partition must stand as its netlist, not as RTL or a stub
    channel = read_netlist(args.channel).get("eq_channel")
    top = read_netlist(args.top).get("urial_eq")
    if channel is None or top is None:
        raise CheckError("netlists do not define eq_channel and urial_eq")
    channel_srams = [(master, name) for master, name, _ in channel.instances if master.startswith("RM_IHPSG13")]
    top_srams = [(master, name) for master, name, _ in top.instances if master.startswith("RM_IHPSG13")]
    partitions = [name for master, name, _ in top.instances if master == "eq_channel"]
    count = 4 * len(channel_srams) + len(top_srams)
    print(f"  memories: {len(channel_srams)} in each of {len(partitions)} partitions, {len(top_srams)} at the top")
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
    write_report(report, memory_rows(partitions, channel_srams, top_srams), cycles, flag, verdict)
    print(f"  report {report}")
    print("PASS bist: all 14 SRAMs pass March SS on the netlists")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"bist: {error}")
