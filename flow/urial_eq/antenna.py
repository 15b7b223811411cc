#!/usr/bin/env python3
# ==========================================================================
# antenna.py
# Stricter antenna deck and its verdict
# ==========================================================================

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# --------------------------------------------------------------------------
# Deck
# --------------------------------------------------------------------------
# The kit's deck counts a diode on the whole net, so a driver that only a
# higher metal joins protects the lower ones. Here every net is judged by
# the rules without a diode, and a layer's ratio counts only while its own
# partial net holds no diode. The metal rule's marker level can be lowered
# at run time (report_ratio), so that the worst ratio is known when it
# passes.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("drc_rules['Ant_b'].to_f", "($report_ratio || drc_rules['Ant_b']).to_f"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)


def write_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    for old, new in DECK_EDITS:
        if text.count(old) != 1:
            raise ValueError(f"{kit_deck}: '{old}' found {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{Path(kit_deck).resolve().parent}'", text)
    if count != 1:
        raise ValueError(f"{kit_deck}: script_dir set {count} times, not once")
    Path(out).write_text(text)


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_TAGS = {**{f"Ant.b_{name}": tag for name, tag in METALS.items()},
              **{f"Ant.d_{name}": tag for name, tag in VIAS.items()}}
EXPECTED = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no marker database")
    categories = {name.text for name in root.iter("name")} & EXPECTED
    missing = sorted(EXPECTED - categories)
    if missing:
        raise ValueError(f"{path} lacks the rules {', '.join(missing)}, so the deck did not finish")

    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        ratio = values.get(RATIO_TAGS.get(rule))
        markers.append((rule, ratio, polygon))
    return markers


def corner(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon or "")
    if not points:
        return "?"
    return f"({min(float(x) for x, _ in points):.2f}, {min(float(y) for _, y in points):.2f})"


def judge(report, rules, limit, listed):
    try:
        rule = float(json.load(open(rules))["drc_rules"]["Ant_b"])
        markers = read_markers(report)
    except (OSError, KeyError, TypeError, ValueError, ElementTree.ParseError, AttributeError) as error:
        print(f"FAIL antenna: no readable report or rules ({error})")
        return 1

    # Only the metal rule has a tolerance. A via, gate or diode marker
    # fails at any ratio.
    def metal(marker):
        return marker[0].startswith("Ant.b_") and marker[1] is not None

    failing = [m for m in markers if not metal(m) or m[1] > limit]
    over_rule = [m for m in markers if not metal(m) or m[1] >= rule]
    worst = max((m[1] for m in markers if metal(m)), default=None)

    # One row a gate, which is marked again at every metal above its first
    gates = {}
    for name, ratio, polygon in markers:
        first, highest, count = gates.get(polygon, (name, ratio, 0))
        if ratio is not None and (highest is None or ratio > highest):
            highest = ratio
        gates[polygon] = (first, highest, count + 1)
    print(f"{'First marker':<18} {'Ratio':>9} {'Markers':>8}  Gate corner (um)")
    for polygon, (first, highest, count) in sorted(gates.items(), key=lambda g: -(g[1][1] or 0.0))[:listed]:
        ratio_text = f"{highest:9.1f}" if highest is not None else f"{'-':>9}"
        print(f"{first:<18} {ratio_text} {count:8d}  {corner(polygon)}")

    print(f"gates marked {len(gates)}, markers {len(markers)}")
    print(f"at or over the rule's {rule:g}: {len(over_rule)} markers on {len({m[2] for m in over_rule})} gates")
    print(f"over the allowed {limit:g}: {len(failing)} markers on {len({m[2] for m in failing})} gates")
    print(f"worst metal ratio {worst:.1f}" if worst is not None else "worst metal ratio under the marker level")
    if failing:
        print(f"FAIL antenna: {len(failing)} markers over the allowed ratio {limit:g}")
        return 1
    print(f"PASS antenna: no marker over the allowed ratio {limit:g}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Writes the stricter antenna deck, or judges its marker database.",
        epilog="Seen to fail: a GDS with one gate under a 149 um Metal2 wire (ratio 300).")
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="write the stricter deck from the kit's")
    deck.add_argument("kit_deck")
    deck.add_argument("out")
    verdict = commands.add_parser("judge", help="judge a marker database")
    verdict.add_argument("report")
    verdict.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    verdict.add_argument("--limit", type=float, required=True, help="highest metal ratio that may stand")
    verdict.add_argument("--list", type=int, default=20, help="gates listed, worst first")
    args = parser.parse_args()

    if args.command == "deck":
        try:
            write_deck(args.kit_deck, args.out)
        except (OSError, ValueError) as error:
            print(f"FAIL antenna: {error}")
            return 1
        return 0
    return judge(args.report, args.rules, args.limit, args.list)


if __name__ == "__main__":
    sys.exit(main())
