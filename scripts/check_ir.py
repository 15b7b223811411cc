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

# Each level is given half, and the top keeps a tenth of its half in hand
LEVEL_LIMIT_PCT = LIMIT_PCT / 2
TOP_LIMIT_PCT = 0.9 * LEVEL_LIMIT_PCT
LEVEL_LIMITS = {"eq_channel": LEVEL_LIMIT_PCT, "urial_eq": TOP_LIMIT_PCT}


def read_drop(path, level):
    if not os.path.isfile(path):
        raise ValueError(f"{level}: no sign-off report at {path}")
    report = json.load(open(path))
    if report.get("early") or "ir" in report.get("not_run", []):
        raise ValueError(f"{level}: {path} is not from a whole run (ir was not run)")
    figures = report.get("figures", {})
    drop = figures.get("ir_drop_pct")
    if drop is None:
        raise ValueError(f"{level}: {path} holds no ir_drop_pct")
    return float(drop), report.get("verdict", "?"), figures.get("ir_drop_mv"), figures.get("power_mw")


def write_report(path, rows, total, paths):
    lines = ["Static drop at full-load power, from each level's whole sign-off run", ""]
    lines.append(f"{'Level':<12} {'Drop (%)':>9} {'Limit (%)':>10} {'Drop (mV)':>10} {'Power (mW)':>11}  "
                 f"{'Verdict':<8} Report")
    for level, drop, verdict, millivolts, power in rows:
        shown_mv = f"{float(millivolts):>10.2f}" if millivolts is not None else f"{'n/a':>10}"
        shown_mw = f"{float(power):>11.2f}" if power is not None else f"{'n/a':>11}"
        lines.append(f"{level:<12} {drop:>9.3f} {LEVEL_LIMITS[level]:>10.2f} {shown_mv} {shown_mw}  {verdict:<8} "
                     f"{paths[level]}")
    verdict = "within" if total <= LIMIT_PCT else "over"
    lines.append(f"{'combined':<12} {total:>9.3f}  {verdict} the limit of {LIMIT_PCT:.2f}% at full load "
                 f"(2% at 1.25 times)")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Adds the static drop of the partition and the top at full-load power, and holds "
                    "each level to its share.",
        epilog="Seen to fail: make check-ir IR_CHANNEL_REPORT=build/signoff/urial_eq.early/report.json "
               "(an early run, which has no drop figure), and on damage.py ir-top (the top over 0.72%%).")
    parser.add_argument("--channel", required=True, help="report.json of the partition's whole sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--out", default="build/scripts/ir", help="folder of the report")
    args = parser.parse_args()

    report = os.path.join(args.out, "report.txt")
    if os.path.isfile(report):
        os.remove(report)

    faults = []
    rows = []
    paths = {"eq_channel": args.channel, "urial_eq": args.top}
    for level, path in paths.items():
        try:
            rows.append((level, *read_drop(path, level)))
        except (ValueError, json.JSONDecodeError) as error:
            faults.append(str(error))

    print(f"{'Level':<12} {'Drop (%)':>9} {'Limit (%)':>10}  Verdict")
    for level, drop, verdict, _, _ in rows:
        print(f"{level:<12} {drop:>9.3f} {LEVEL_LIMITS[level]:>10.2f}  {verdict}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FAIL ir: a level's drop is missing")
        return 1
    total = sum(row[1] for row in rows)
    print(f"{'combined':<12} {total:>9.3f}  limit {LIMIT_PCT:.2f}% at full load")
    write_report(report, rows, total, paths)
    print(f"  report {report}")
    over = [f"{level} drop {drop:.3f}% exceeds {LEVEL_LIMITS[level]:.2f}%"
            for level, drop, _, _, _ in rows if drop > LEVEL_LIMITS[level]]
    if total > LIMIT_PCT:
        over.append(f"combined drop {total:.3f}% exceeds {LIMIT_PCT:.2f}%")
    if over:
        print(f"FAIL ir: {'; '.join(over)}")
        return 1
    print(f"PASS ir: combined drop {total:.3f}% within {LIMIT_PCT:.2f}%, each level within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
