#!/usr/bin/env python3
# ==========================================================================
# gls_damage.py
# Bad-input copies of a delayed set SDF
# ==========================================================================

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def scaled(match, factor, added):
    values = []
    for value in match.groups():
        values.append("" if value == "" else f"{float(value) * factor + added:.4f}")
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(
        description="Copies an SDF with the delays of one cell's paths scaled, or with delay added on the wire "
                    "into one pin, for runs of the delayed set that must fail.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", help="cell whose IOPATH delays are scaled, as the SDF writes it")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--pin", help="load pin whose INTERCONNECT delay is raised, as the SDF writes it")
    parser.add_argument("--add", type=float, default=0.0, help="ns added to that wire")
    args = parser.parse_args()
    if bool(args.instance) == bool(args.pin):
        parser.error("give either --instance with --scale or --pin with --add")

    changed = 0
    cell = None
    with open(args.sdf) as source, open(args.out, "w") as handle:
        for line in source:
            match = re.match(r"^\s*\(INSTANCE\s*(.*?)\)\s*$", line)
            if match:
                cell = match.group(1)
            if args.instance and cell == args.instance and line.lstrip().startswith("(IOPATH"):
                line = TRIPLE.sub(lambda found: scaled(found, args.scale, 0.0), line)
                changed += 1
            if args.pin and line.lstrip().startswith("(INTERCONNECT"):
                words = line.split()
                if len(words) > 2 and words[2] == args.pin:
                    line = TRIPLE.sub(lambda found: scaled(found, 1.0, args.add), line)
                    changed += 1
            handle.write(line)
    if not changed:
        print(f"FAIL gls damage: nothing in {args.sdf} matched")
        return 1
    what = f"{changed} paths of {args.instance} scaled by {args.scale:g}" if args.instance else \
        f"{args.add:g} ns added on {changed} wires into {args.pin}"
    print(f"gls damage: {args.out} written, {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
