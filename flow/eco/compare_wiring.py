# ==========================================================================
# compare_wiring.py
# Unedited wiring of an ECO DEF against its start
# ==========================================================================

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_sections(path):
    """Statements of each section, keyed by the name after the dash."""
    sections = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if current is None and word in SECTIONS:
                current = word
                sections[current] = {}
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is None:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"{path}: unread statement in {current}: {text[:80]}")
                sections[current][match.group(1).replace("\\", "")] = text
                statement = []
    for name in SECTIONS:
        if name not in sections:
            raise SystemExit(f"{path}: no {name} section")
    return sections


def is_clock(text):
    return "+ USE CLOCK" in text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    edited = {name.replace("\\", "") for name in open(args.edited).read().split()}
    start = read_sections(args.start)
    eco = read_sections(args.eco)

    faults = []
    lines = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        changed = [name for name in start[section] if eco[section].get(name) != start[section][name]]
        added = [name for name in eco[section] if name not in start[section]]
        lines.append(f"{section:12s} {len(start[section]):7d} at start, {len(changed):4d} changed, {len(added):4d} added")
        if changed or added:
            faults.append(f"{section}: {(changed + added)[:5]}")

    nets_start = start["NETS"]
    nets_eco = eco["NETS"]
    changed = [name for name in nets_start if nets_eco.get(name) != nets_start[name]]
    unexpected = [name for name in changed if name not in edited]
    new = [name for name in nets_eco if name not in nets_start]
    unlisted_new = [name for name in new if name not in edited]
    clocks = [name for name in nets_start if is_clock(nets_start[name])]
    clocks_changed = [name for name in clocks if nets_eco.get(name) != nets_start[name]]
    lines.append(f"{'NETS':12s} {len(nets_start):7d} at start, {len(changed):4d} changed, {len(new):4d} added")
    lines.append(f"{'edited':12s} {len(edited):7d} listed, {len(unexpected):4d} changed but not listed, "
                 f"{len(unlisted_new):4d} added but not listed")
    lines.append(f"{'clock nets':12s} {len(clocks):7d} at start, {len(clocks_changed):4d} changed")
    if unexpected or unlisted_new:
        faults.append(f"unlisted nets changed: {(unexpected + unlisted_new)[:5]}")
    if clocks_changed:
        faults.append(f"clock nets changed: {clocks_changed[:5]}")
    if not clocks:
        faults.append("no clock net found in the start DEF")

    verdict = "PASS" if not faults else "FAIL " + "; ".join(faults)
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
