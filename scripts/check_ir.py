#!/usr/bin/env python3
# ==========================================================================
# check_ir.py
# Static drop of partition and top added
# ==========================================================================

import argparse
import json
import os
import sys

# 2% of the supply at 1.25 times full-load power, scaled to full load
LIMIT_PCT = 2.0 / 1.25


def read_drop(path, level):
    if not os.path.isfile(path):
        raise ValueError(f"{level}: no sign-off report at {path}")
    report = json.load(open(path))
    if report.get("early") or "ir" in report.get("not_run", []):
        raise ValueError(f"{level}: {path} is not from a whole run (ir was not run)")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if drop is None:
        raise ValueError(f"{level}: {path} holds no ir_drop_pct")
    return float(drop), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(
        description="Adds the static drop of the partition and the top at full-load power.",
        epilog="Seen to fail: make check-ir IR_CHANNEL_REPORT=build/signoff/urial_eq.early/report.json "
               "(an early run, which has no drop figure).")
    parser.add_argument("--channel", required=True, help="report.json of the partition's whole sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole sign-off run")
    args = parser.parse_args()

    faults = []
    rows = []
    for level, path in (("eq_channel", args.channel), ("urial_eq", args.top)):
        try:
            drop, verdict = read_drop(path, level)
            rows.append((level, drop, verdict))
        except (ValueError, json.JSONDecodeError) as error:
            faults.append(str(error))

    print(f"{'Level':<12} {'Drop (%)':>9}  Verdict")
    for level, drop, verdict in rows:
        print(f"{level:<12} {drop:>9.3f}  {verdict}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL ir: a level's drop is missing")
        return 1
    total = sum(drop for _, drop, _ in rows)
    print(f"{'combined':<12} {total:>9.3f}  limit {LIMIT_PCT:.2f}% at full load")
    if total > LIMIT_PCT:
        print(f"FAIL ir: combined drop {total:.3f}% exceeds {LIMIT_PCT:.2f}%")
        return 1
    print(f"PASS ir: combined drop {total:.3f}% within {LIMIT_PCT:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
