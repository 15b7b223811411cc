# ==========================================================================
# compare_lef.py
# Pins and obstructions of two abstract LEFs, order aside
# ==========================================================================

import argparse
import re
import sys


def blocks(path):
    """The macro's PIN blocks by name, its OBS block and the other lines."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    obs = re.findall(r"^  OBS\n.*?^  END\n", rest, re.S | re.M)
    rest = re.sub(r"^  OBS\n.*?^  END\n", "", rest, flags=re.S | re.M)
    if not pins or len(obs) != 1:
        sys.exit(f"{path}: {len(pins)} pins and {len(obs)} obstruction blocks read")
    return pins, obs[0], rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    pins_a, obs_a, rest_a = blocks(args.first)
    pins_b, obs_b, rest_b = blocks(args.second)
    faults = []
    if pins_a.keys() != pins_b.keys():
        faults.append(f"pins only in one: {sorted(pins_a.keys() ^ pins_b.keys())[:5]}")
    changed = [name for name in pins_a.keys() & pins_b.keys() if pins_a[name] != pins_b[name]]
    if changed:
        faults.append(f"pins drawn otherwise: {sorted(changed)[:5]}")
    if obs_a != obs_b:
        faults.append("obstructions differ")
    if rest_a != rest_b:
        faults.append("macro header differs")
    print(f"{len(pins_a)} pins, {len(obs_a.splitlines())} obstruction lines compared")
    if faults:
        print("FAIL " + "; ".join(faults))
        sys.exit(1)
    print("PASS: every pin and obstruction equal")


if __name__ == "__main__":
    main()
