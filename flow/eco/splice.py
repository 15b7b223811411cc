# ==========================================================================
# splice.py
# Puts the edited nets' new wiring into the patched DEF
# ==========================================================================

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_statements(lines):
    """Yields (name, first line, last line) of each statement in NETS."""
    inside = False
    name = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        if name is None:
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                start = index
        if name is not None and line.rstrip().endswith(";"):
            yield name, start, index
            name = None
    raise SystemExit("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = [name for name in open(args.edited).read().split() if name]
    wanted = {name.replace("\\", "") for name in edited}

    routed_lines = open(args.routed).read().splitlines(keepends=True)
    routed = {}
    for name, first, last in net_statements(routed_lines):
        plain = name.replace("\\", "")
        if plain in wanted:
            routed[plain] = routed_lines[first:last + 1]
    missing = wanted - routed.keys()
    if missing:
        sys.exit(f"splice: {len(missing)} edited nets not in the routed DEF: {sorted(missing)[:5]}")

    patched_lines = open(args.patched).read().splitlines(keepends=True)
    out = []
    cursor = 0
    replaced = 0
    for name, first, last in net_statements(patched_lines):
        plain = name.replace("\\", "")
        if plain not in wanted:
            continue
        old = "".join(patched_lines[first:last + 1])
        new = "".join(routed[plain])
        if " ROUTED " in old:
            sys.exit(f"splice: {plain} still has wire in the patched DEF")
        if connections(old) != connections(new):
            sys.exit(f"splice: {plain} connects other pins in the routed DEF")
        out += patched_lines[cursor:first]
        out += routed[plain]
        cursor = last + 1
        replaced += 1
    out += patched_lines[cursor:]
    if replaced != len(wanted):
        sys.exit(f"splice: {replaced} of {len(wanted)} edited nets found in the patched DEF")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {replaced} nets")


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


if __name__ == "__main__":
    main()
