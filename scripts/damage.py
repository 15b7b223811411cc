#!/usr/bin/env python3
# ==========================================================================
# damage.py
# Damaged copies that each check script must reject
# ==========================================================================

import argparse
import json
import re
import sys


def scan_cut(text):
    return re.subn(r"\.(\w+)\(scan_in\[1\]\)", r".\1(1'b0)", text, count=1)


def scheduler_reset(text):
    return re.subn(r"\n\s*input_valid <= 1'b0;", "", text, count=1)


def bist_din(text):
    start = text.find("RM_IHPSG13_1P_256x48_c2_bm_bist")
    begin = text.find(".A_BIST_DIN({", start)
    end = text.find("})", begin)
    if start < 0 or begin < 0 or end < 0:
        return text, 0
    head, _ = text[begin:end].rsplit(",", 1)
    return text[:begin] + head + ",\n    1'b0" + text[end:], 1


def channel_shift(text):
    # 20 um east at 1000 database units a micron
    return re.subn(r"(- u_chan3 eq_channel \+ \w+ \( )(-?\d+)",
                   lambda match: match.group(1) + str(int(match.group(2)) + 20000), text, count=1)


def order_swap(text):
    lines = text.split("\n")
    head = next((index for index, line in enumerate(lines) if line.startswith("chain 16 ")), None)
    if head is None or head + 2 >= len(lines) or not lines[head + 2].strip():
        return text, 0
    lines[head + 1], lines[head + 2] = lines[head + 2], lines[head + 1]
    return "\n".join(lines), 1


def scan_select(text):
    flop = re.search(r"\bsg13g2_sdfrbpq_\d+\s+\S+\s*\(", text)
    if flop is None:
        return text, 0
    end = text.find(");", flop.end())
    body, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[flop.end():end], count=1)
    return text[:flop.end()] + body + text[end:], count


def spare_pins(text):
    # Pin list of the first spare flop, as (start, end) of its text
    flop = re.search(r"\bsg13g2_sdfrbpq?_\d+\s+(\\?spare_g\d+_\S+)\s*\(", text)
    if flop is None:
        return None, None
    return flop, text.find(");", flop.end())


def spare_reset(text):
    flop, end = spare_pins(text)
    if flop is None:
        return text, 0
    body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b0)", text[flop.end():end], count=1)
    return text[:flop.end()] + body + text[end:], count


def spare_unchain(text):
    # The flop after the spare reads the spare's scan input instead, and
    # the spare's scan input is tied low.
    flop, end = spare_pins(text)
    if flop is None:
        return text, 0
    body = text[flop.end():end]
    source = re.search(r"\.SCD\(([^()]*)\)", body)
    output = re.search(r"\.Q\(([^()]*)\)", body)
    if source is None or output is None:
        return text, 0
    body = body.replace(source.group(0), ".SCD(1'b0)", 1)
    text = text[:flop.end()] + body + text[end:]
    return re.subn(rf"\.SCD\({re.escape(output.group(1))}\)", lambda match: f".SCD({source.group(1)})", text, count=1)


KINDS = {
    "scan-cut": (scan_cut, "partition netlist: chain 1 cut at its scan input"),
    "scheduler-reset": (scheduler_reset, "eq_scheduler.v: input_valid loses its reset"),
    "bist-din": (bist_din, "partition netlist: FIR SRAM BIST write data bit 0 tied low"),
    "channel-shift": (channel_shift, "top DEF: u_chan3 moved 20 um east"),
    "order-swap": (order_swap, "chain order file: first two flops of chain 16 swapped"),
    "scan-select": (scan_select, "partition netlist: scan select of the first scan flop tied low"),
    "spare-reset": (spare_reset, "partition netlist: reset of the first spare flop tied low"),
    "spare-unchain": (spare_unchain, "partition netlist: first spare flop taken out of its chain"),
}


# Drop reports of whole runs. ir-top adds to less than 1.6% and fails only
# on the top's 0.72%, as release 1.1's top did at 0.755%.
DROPS = {
    "ir-over": {"eq_channel": 0.71, "urial_eq": 0.93},
    "ir-top": {"eq_channel": 0.05, "urial_eq": 0.755},
}


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a netlist, RTL file, DEF or "
                                                 "chain order file.")
    parser.add_argument("kind", choices=sorted(KINDS) + sorted(DROPS))
    parser.add_argument("source", help="file to damage; for ir-over and ir-top, the output folder")
    parser.add_argument("target", nargs="?")
    args = parser.parse_args()

    if args.kind in DROPS:
        for level, drop in DROPS[args.kind].items():
            report = {"verdict": "FAIL", "early": False, "not_run": [], "figures": {"ir_drop_pct": drop}}
            json.dump(report, open(f"{args.source}/ir_{level}.json", "w"), indent=1)
        return 0
    change, description = KINDS[args.kind]
    text, count = change(open(args.source).read())
    if count == 0 or args.target is None:
        print(f"{args.kind}: nothing changed in {args.source}")
        return 1
    open(args.target, "w").write(text)
    print(f"{args.target}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
