#!/usr/bin/env python3
# ==========================================================================
# check_xprop.py
# Four-state check of urial_eq control outputs
# ==========================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, fail, kit_models, simulate  # noqa: E402


def run(name, sources, folder, netlist):
    status, text = simulate(folder, name, sources, ["xprop_tb"], netlist=netlist)
    for line in re.findall(r"^UNKNOWN .*$", text, re.M):
        print(f"  {name}: {line}")
    verdict = re.search(r"^XPROP (PASS|FAIL.*)$", text, re.M)
    if status != 0 or verdict is None:
        print("\n".join(text.splitlines()[-15:]))
        return f"{name}: simulation did not complete (exit {status}, log {folder}/{name}.log)"
    if verdict.group(1) != "PASS":
        return f"{name}: {verdict.group(1)}"
    print(f"  {name}: no control output unknown after reset")
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of the RTL, and of the netlists when given.",
        epilog="Seen to fail: make check-xprop XPROP_RTL=build/scripts/bad/urial_eq_noreset.v "
               "(scheduler ready flop without reset, see the verification datasheet).")
    parser.add_argument("--design", required=True, help="design description of urial_eq")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--top-netlist")
    parser.add_argument("--channel-netlist")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            raise CheckError(f"{original} is not among the RTL files")
        files = [copy if path == original else path for path in files]

    faults = [run("rtl", kit_models() + files + [args.bench], args.out, netlist=False)]
    if args.top_netlist or args.channel_netlist:
        if not (args.top_netlist and args.channel_netlist):
            raise CheckError("a netlist run needs both the top and the partition netlist")
        faults.append(run("netlist", kit_models() + [args.channel_netlist, args.top_netlist, args.bench],
                          args.out, netlist=True))
    faults = [fault for fault in faults if fault]
    if faults:
        fail("xprop: " + "; ".join(faults))
    print("PASS xprop")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        fail(f"xprop: {error}")
