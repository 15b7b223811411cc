#!/usr/bin/env python3
# ==========================================================================
# handoff_tables.py
# Pin, latency, feed point and mode tables of the hand-off
# ==========================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib

EDGE_TOLERANCE = 0.01


class TableError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    return open(path).read()


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bus_name(base, bits):
    if bits == [None]:
        return base
    return f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"


# --------------------------------------------------------------------------
# Pins from the LEF
# --------------------------------------------------------------------------

def read_macro(text, macro):
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text,
                      re.M | re.S)
    if block is None:
        raise TableError(f"no MACRO {macro} in the LEF")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        raise TableError(f"MACRO {macro} has no SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "?",
                     "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes})
    if not pins:
        raise TableError(f"MACRO {macro} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def shape_side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = []
    if abs(y2 - height) < EDGE_TOLERANCE:
        sides.append("north")
    if abs(y1) < EDGE_TOLERANCE:
        sides.append("south")
    if abs(x1) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(x2 - width) < EDGE_TOLERANCE:
        sides.append("east")
    return sides


def pin_table(arguments):
    width, height, pins = read_macro(need(arguments.lef), arguments.macro)
    groups = {}
    unplaced = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touching = [(shape, shape_side(shape, width, height)) for shape in pin["shapes"]]
        touching = [(shape, sides[0]) for shape, sides in touching if len(sides) == 1]
        if not touching:
            unplaced.append(pin["name"])
            continue
        shape, side = touching[0]
        layer, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault((base, side, layer), {"direction": pin["direction"], "bits": [], "along": []})
        group["bits"].append(bit)
        group["along"].append(along)
    if unplaced:
        raise TableError(f"{len(unplaced)} signal pins touch no single edge, such as {unplaced[0]}")

    lines = [f"Signal pins of {arguments.macro} by edge and layer, from {arguments.lef}",
             f"Outline {width:.2f} x {height:.2f} um. Positions are pin centres along the edge, from the "
             f"west or south corner.", ""]
    lines.append(f"{'Edge':<6} {'Layer':<10} {'Port':<26} {'Dir':<7} {'Pins':>4} {'From (um)':>10} {'To (um)':>10}")
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"])))
    for (base, side, layer), group in rows:
        lines.append(f"{side:<6} {layer:<10} {bus_name(base, group['bits']):<26} {group['direction']:<7} "
                     f"{len(group['bits']):>4} {min(group['along']):>10.2f} {max(group['along']):>10.2f}")

    totals = {}
    for (base, side, layer), group in groups.items():
        totals[(side, layer)] = totals.get((side, layer), 0) + len(group["bits"])
    lines += ["", f"{'Edge':<6} {'Layer':<10} {'Pins':>5}"]
    for (side, layer), count in sorted(totals.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        lines.append(f"{side:<6} {layer:<10} {count:>5}")

    lines += ["", "Supply pins", f"{'Net':<6} {'Layer':<10} {'Shapes':>6} {'Width (um)':>11} {'Runs':<11} "
              f"{'From (um)':>10} {'To (um)':>10}"]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise TableError(f"MACRO {arguments.macro} has no supply pins")
    for pin in supplies:
        by_layer = {}
        for shape in pin["shapes"]:
            by_layer.setdefault(shape[0], []).append(shape)
        for layer, shapes in sorted(by_layer.items()):
            # Straps only, not the short pieces the abstract adds at their ends
            longest = max(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in shapes)
            straps = [shape for shape in shapes if max(shape[3] - shape[1], shape[4] - shape[2]) > 0.5 * longest]
            vertical = sum(1 for _, x1, y1, x2, y2 in straps if y2 - y1 > x2 - x1) > len(straps) / 2
            widths = sorted({round(x2 - x1 if vertical else y2 - y1, 3) for _, x1, y1, x2, y2 in straps})
            centres = [(x1 + x2) / 2 if vertical else (y1 + y2) / 2 for _, x1, y1, x2, y2 in straps]
            lines.append(f"{pin['name']:<6} {layer:<10} {len(straps):>6} {'/'.join(f'{w:g}' for w in widths):>11} "
                         f"{'north-south' if vertical else 'east-west':<11} {min(centres):>10.2f} "
                         f"{max(centres):>10.2f}")
    write(arguments.out, lines)


# --------------------------------------------------------------------------
# Clock latency from the Liberty
# --------------------------------------------------------------------------

def liberty_groups(text, kind):
    """Yields (argument, body) of every group of this kind, braces matched."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise TableError(f"unbalanced braces after {kind}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, slew):
    if len(values) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, value in enumerate(index[:-1]) if value <= slew)
    share = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def corner_latencies(path, slews):
    text = need(path)
    library = re.search(r"\blibrary\s*\(\s*\"?([^\")]+)", text)
    templates = {}
    for name, body in liberty_groups(text, "lu_table_template"):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[name] = numbers(index.group(1))
    unit = re.search(r"time_unit\s*:\s*\"?1(\w+)\"?", text)
    if unit and unit.group(1) != "ns":
        raise TableError(f"{path} counts time in {unit.group(1)}, not ns")
    rows = []
    for pin, body in liberty_groups(text, "pin"):
        if not re.search(r"\bclock\s*:\s*true\b", body):
            continue
        found = {}
        for _, timing in liberty_groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if kind is None or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                for template, table in liberty_groups(timing, edge):
                    own = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
                    index = numbers(own.group(1)) if own else templates.get(template, [0.0])
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
                    found[(kind.group(1)[:3], edge)] = (index, values)
        if not found:
            raise TableError(f"{path}: clock pin {pin} has no clock tree path arcs")
        for slew in slews:
            latency = {key: interpolate(index, values, slew) for key, (index, values) in found.items()}
            rows.append((pin, slew, latency))
    if not rows:
        raise TableError(f"{path} has no clock pin")
    return library.group(1) if library else os.path.basename(path), rows


def latency_table(arguments):
    lines = ["Clock insertion delay of each clock pin, as the Liberty views give it",
             "(min_clock_tree_path and max_clock_tree_path arcs, linear in the input slew)", ""]
    lines.append(f"{'Library':<20} {'Pin':<10} {'Slew (ns)':>9} {'Min rise':>9} {'Min fall':>9} "
                 f"{'Max rise':>9} {'Max fall':>9}")
    for path in arguments.lib:
        library, rows = corner_latencies(path, arguments.slew)
        for pin, slew, latency in rows:
            shown = [latency.get((bound, edge)) for bound in ("min", "max") for edge in ("cell_rise", "cell_fall")]
            lines.append(f"{library:<20} {pin:<10} {slew:>9.3f} "
                         + " ".join(f"{value:>9.3f}" if value is not None else f"{'-':>9}" for value in shown))
    lines += ["", "Values in ns. Files: " + ", ".join(arguments.lib)]
    write(arguments.out, lines)


# --------------------------------------------------------------------------
# Feed point currents from the sign-off run's drop analysis
# --------------------------------------------------------------------------

def read_segments(path):
    need(path)
    segments = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                ends = [(row[f"Node{end} Layer"], float(row[f"Node{end} X location"]),
                         float(row[f"Node{end} Y location"])) for end in (0, 1)]
                segments.append((ends[0], ends[1], abs(float(row["Current"]))))
            except (KeyError, ValueError):
                raise TableError(f"{path} is not a segment current table")
    if not segments:
        raise TableError(f"{path} holds no segments")
    return segments


def feed_current(segments, layer, x, y, reach):
    """Current through the boundary of the grid nodes within reach of a
    feed point. Every node of a source sits at the rail's own voltage, so no
    current flows back into it and the boundary sum is what the point feeds."""
    def near(node):
        return node[0] == layer and abs(node[1] - x) <= reach and abs(node[2] - y) <= reach
    nodes = 0
    current = 0.0
    for first, second, amperes in segments:
        inside = (near(first), near(second))
        nodes += inside.count(True)
        if inside[0] != inside[1]:
            current += amperes
    if not nodes:
        raise TableError(f"no grid node on {layer} within {reach} um of ({x}, {y})")
    return current


def feed_table(arguments):
    config = tomllib.loads(need(arguments.config))
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise TableError(f"{arguments.config} gives no feed points")
    report = json.loads(need(arguments.report))
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise TableError(f"{arguments.report} holds no power_mw")
    expected = float(power) / arguments.volts

    lines = ["Current of each feed point at full load, from the static drop analysis of the sign-off run",
             f"Power {float(power):.2f} mW at {arguments.volts:.2f} V, so {expected:.2f} mA a rail "
             f"({arguments.report})", ""]
    lines.append(f"{'Net':<5} {'Layer':<10} {'x (um)':>10} {'y (um)':>10} {'Current (mA)':>13} {'Share':>7}")
    faults = []
    for net, points in sources.items():
        segments = read_segments(os.path.join(arguments.ir, f"{net}.current.csv"))
        currents = [1000.0 * feed_current(segments, layer, x, y, arguments.reach) for layer, x, y in points]
        total = sum(currents)
        for (layer, x, y), current in zip(points, currents):
            lines.append(f"{net:<5} {layer:<10} {x:>10.3f} {y:>10.3f} {current:>13.3f} "
                         f"{100 * current / total if total else 0:>6.1f}%")
        lines.append(f"{net:<5} {'all':<10} {'':>10} {'':>10} {total:>13.3f} {'':>7}")
        if abs(total - expected) > arguments.tolerance * expected:
            faults.append(f"{net} feeds {total:.2f} mA in all, not the {expected:.2f} mA of the run's power")
    if faults:
        raise TableError("; ".join(faults))
    lines += ["", f"Each point takes the segments that leave the grid nodes within {arguments.reach} um of it,",
              "from ir/NET.current.csv of the same run. The static analysis is at the typical corner."]
    write(arguments.out, lines)


# --------------------------------------------------------------------------
# Constraint modes
# --------------------------------------------------------------------------

def periods(text):
    return ", ".join(f"{name.replace('_period', '')} {value} ns"
                     for name, value in re.findall(r"set\s+(\w+_period)\s+([\d.]+)", text))


def mode_note(arguments):
    lines = ["Constraint files and the selection of their modes", ""]
    for path in arguments.sdc:
        text = need(path)
        modes = re.search(r"timing_mode\s+ni\s+\{([^}]*)\}", text)
        branches = re.search(r"if\s+\{\$timing_mode in \{shift capture\}\}\s+\{(.*?)\}\s+else\s+\{(.*?)\}",
                             text, re.S)
        if modes is None or branches is None:
            raise TableError(f"{path} lists no modes or no test periods")
        lines.append(f"{os.path.basename(path)}: modes {', '.join(modes.group(1).split())}")
        lines.append(f"  test periods        {periods(branches.group(1))}")
        lines.append(f"  functional periods  {periods(branches.group(2))}")
        for name in re.findall(r"^\s*source\s+(\S+)", text, re.M):
            lines.append(f"  sources {name}, which defines at_mean_arrival; the reader needs it or its own")
    lines += [
        "",
        "The mode is taken from the Tcl variable ::SIGNOFF_MODE, else from the environment variable",
        "SIGNOFF_MODE, else func. Set it before read_sdc, one mode a session:",
        "",
        "  set ::SIGNOFF_MODE shift",
        "  set ::clock_tree_built 1",
        "  read_sdc urial_eq.sdc",
        "",
        "  func    functional periods, test_mode and scan_en held at 0",
        "  shift   test periods, test_mode and scan_en held at 1",
        "  capture test periods, test_mode held at 1, scan_en free and timed as an input",
        "  mbist   functional periods and case values, as func",
        "  merged  functional periods with test_mode and scan_en left free, for layout repair only",
        "",
        "::clock_tree_built 1 propagates the clocks, as for a routed block. The partition's file",
        "leaves out its port drivers when ::sdc_port_drivers is 0. The files LEVEL_MODE_CORNER.sdc",
        "beside the levels' views hold each mode and corner resolved, with no procedure file.",
    ]
    write(arguments.out, lines)


# --------------------------------------------------------------------------
# Test protocol
# --------------------------------------------------------------------------

def protocol_note(arguments):
    text = need(arguments.datasheet)
    start = re.search(r"^11 Scan\n=+\n", text, re.M)
    end = re.search(r"^12 Partition boundary\n=+\n", text, re.M)
    title = re.search(r"^=+\n(.+)\n=+\n", text, re.M)
    if start is None or end is None or title is None or end.start() < start.end():
        raise TableError(f"{arguments.datasheet} has no section 11 Scan ahead of section 12")
    section = text[start.start():end.start()].rstrip()
    for phrase in ("11.1 Test protocol", "11.2 Masked flops", "11.3 Test time"):
        if phrase not in section:
            raise TableError(f"{arguments.datasheet} section 11 lacks {phrase}")
    lines = [f".. Scan test protocol, copied from {title.group(1).strip()}, Section 11", ""]
    lines += section.splitlines()
    write(arguments.out, lines)


def main():
    parser = argparse.ArgumentParser(description="Tables that the hand-off writes from its views.")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="signal pins by edge and layer, and supply pins, from a LEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--macro", required=True)
    pins.add_argument("--out", required=True)

    latency = commands.add_parser("latency", help="clock tree path of each clock pin from Liberty views")
    latency.add_argument("--lib", action="append", required=True)
    latency.add_argument("--slew", type=float, action="append", help="input slew in ns, repeatable")
    latency.add_argument("--out", required=True)

    feeds = commands.add_parser("feeds", help="current of each feed point from the sign-off drop analysis")
    feeds.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    feeds.add_argument("--ir", required=True, help="ir folder of the whole sign-off run")
    feeds.add_argument("--report", required=True, help="report.json of the same run")
    feeds.add_argument("--volts", type=float, default=1.2)
    feeds.add_argument("--reach", type=float, default=5.0, help="um around a point that count as its nodes")
    feeds.add_argument("--tolerance", type=float, default=0.02, help="share by which the sum may miss")
    feeds.add_argument("--out", required=True)

    modes = commands.add_parser("modes", help="note of the constraint modes and their selection")
    modes.add_argument("--sdc", action="append", required=True)
    modes.add_argument("--out", required=True)

    protocol = commands.add_parser("protocol", help="scan test protocol from the interface datasheet")
    protocol.add_argument("--datasheet", required=True)
    protocol.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "latency" and not arguments.slew:
        arguments.slew = [0.05, 0.2]
    try:
        {"pins": pin_table, "latency": latency_table, "feeds": feed_table,
         "modes": mode_note, "protocol": protocol_note}[arguments.command](arguments)
    except TableError as error:
        print(f"FAIL handoff {arguments.command}: {error}")
        if os.path.isfile(arguments.out):
            os.remove(arguments.out)
        return 1
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
