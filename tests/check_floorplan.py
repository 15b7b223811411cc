#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Placed eq_channel held to floorplan and scan targets
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys
import tempfile

SUPPLY_USES = {"POWER", "GROUND"}
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER_PATTERN = re.compile(r"sg13g2_inv_\w*")

SPARE_NAME = re.compile(r"spare_g(\d{2})_(.+)")
CLOCK_TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*|sg13g2_s?lgcp\w*")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
TIE_CELL = re.compile(r"sg13g2_tie\w*")
SPARE_TIE_NET = re.compile(r"spare_g(\d{2})_lo_\d+")
SPARE_CLOCK_PIN = "CLK"


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    text = "\n".join(open(path).read() for path in paths).replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                pins[macro][pin][words[0].lower()] = words[1]
            elif words[:2] == ["END", pin] or words[:1] == ["OBS"]:
                pin = None
    return {macro: {direction: [name for name, pin in macro_pins.items()
                                if pin["direction"] == direction.upper() and pin["use"] not in SUPPLY_USES]
                    for direction in ("input", "output")}
            for macro, macro_pins in pins.items()}


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                design["dbu"] = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if match:
                design["die"] = tuple(int(value) for value in match.groups())
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient, status)
        elif section == "PINS":
            name = text.split()[1]
            use = re.search(r"\+ USE (\w+)", text)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": [(layer, *map(int, box)) for layer, *box in layers],
                "location": tuple(map(int, placed.groups()[:2])) if placed else None,
            }
        elif section == "NETS":
            name = text.split()[1]
            # Routing points follow the first option and look like pins
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|FIXED|SHIELD|NEW) (\w+) \d+", text))
    return design


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Geometry helpers
# --------------------------------------------------------------------------

def footprint(component, sizes, dbu):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def core_box(settings, dbu):
    return tuple(round(float(value) * dbu) for value in settings["CHANNEL_CORE_AREA"].split())


def logic_box(design, settings, sizes):
    # Core between the west and the east SRAM strips, each halo left out
    dbu = design["dbu"]
    llx, lly, urx, ury = core_box(settings, dbu)
    halo = round(float(settings["CHANNEL_MACRO_HALO"]) * dbu)
    middle = (llx + urx) // 2
    left, right = llx, urx
    for component in macros(design).values():
        box = footprint(component, sizes, dbu)
        if box[2] < middle:
            left = max(left, box[2] + halo)
        else:
            right = min(right, box[0] - halo)
    return left, lly, right, ury


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_utilization(design, settings, sizes):
    dbu = design["dbu"]
    llx, lly, urx, ury = core_box(settings, dbu)
    core_area = (urx - llx) * (ury - lly) / dbu ** 2
    used = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        used += width * height
    percent = 100.0 * used / core_area
    target = float(settings["CHANNEL_CORE_UTILIZATION"])
    # Tree and repair add area after placement, so the placed design must
    # sit below the target, yet within 20 points of it.
    if not target - 20.0 <= percent <= target:
        return [f"utilization {percent:.1f}% outside {target - 20:.0f}% to {target:.0f}%"]
    print(f"  utilization {percent:.1f}% (target {target:.0f}% after tree and repair)")
    return []


def macros(design):
    return {name: component for name, component in design["components"].items()
            if component[0].startswith("RM_IHPSG13")}


def check_halo(design, settings, sizes, global_placement):
    dbu = design["dbu"]
    halo = round(float(settings["CHANNEL_MACRO_HALO"]) * dbu)
    keepouts = [footprint(component, sizes, dbu) for component in macros(design).values()]
    keepouts = [(llx - halo, lly - halo, urx + halo, ury + halo) for llx, lly, urx, ury in keepouts]
    inside = []
    cells = 0
    for name, component in design["components"].items():
        if component[0].startswith("RM_IHPSG13"):
            continue
        cells += 1
        llx, lly, urx, ury = footprint(component, sizes, dbu)
        if global_placement:
            llx = urx = (llx + urx) // 2
            lly = ury = (lly + ury) // 2
        for kllx, klly, kurx, kury in keepouts:
            if llx < kurx and kllx < urx and lly < kury and klly < ury:
                inside.append(name)
                break
    # Global placement overlaps by design and new buffers sit at the macro
    # pins until legalized, so before detailed placement 1% of the cells may
    # have their centre in a keep-out.
    allowed = cells // 100 if global_placement else 0
    print(f"  {len(inside)} cells in keep-outs, {allowed} allowed")
    if len(inside) > allowed:
        return [f"cell {plain(name)} inside a macro keep-out" for name in inside[:10]]
    return []


def check_pins(design, settings):
    dbu = design["dbu"]
    die_top = design["die"][3]
    spans = {}
    for group in settings["CHANNEL_PIN_GROUPS"].split():
        begin, end = (round(float(value) * dbu) for value in settings[f"CHANNEL_PIN_SPAN_{group}"].split())
        for pattern in settings[f"CHANNEL_PINS_{group}"].split():
            spans[pattern] = (group, begin, end)
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["location"] is None or not pin["layers"]:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        top = y + max(box[4] for box in pin["layers"])
        if top != die_top:
            faults.append(f"pin {name} is not on the north edge")
            continue
        base = name.split("[")[0]
        matches = [span for pattern, span in spans.items()
                   if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)]
        if not matches:
            faults.append(f"pin {name} belongs to no pin group")
        elif not matches[0][1] <= x <= matches[0][2]:
            faults.append(f"pin {name} lies outside the {matches[0][0]} span")
    return faults


def check_macros(design, settings, sizes):
    dbu = design["dbu"]
    llx, lly, urx, ury = core_box(settings, dbu)
    wanted = {
        settings["CHANNEL_MACRO_WEST"]: ("W", "west"),
        settings["CHANNEL_MACRO_EAST_NORTH"]: ("E", "east"),
        settings["CHANNEL_MACRO_EAST_SOUTH"]: ("E", "east"),
    }
    faults = []
    placed = {}
    for name, component in macros(design).items():
        master, x, y, orient, status = component
        box = footprint(component, sizes, dbu)
        placed[master] = box
        if master not in wanted:
            faults.append(f"macro {plain(name)} of unexpected master {master}")
            continue
        orientation, side = wanted[master]
        if orient != orientation:
            faults.append(f"macro {plain(name)} is {orient}, not {orientation}")
        if side == "west" and box[0] != llx:
            faults.append(f"macro {plain(name)} is not on the west edge")
        if side == "east" and box[2] != urx:
            faults.append(f"macro {plain(name)} is not on the east edge")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {plain(name)} is not fixed")
    if set(placed) != set(wanted):
        faults.append(f"macros found {sorted(placed)}, expected {sorted(wanted)}")
    elif placed[settings["CHANNEL_MACRO_EAST_NORTH"]][1] <= placed[settings["CHANNEL_MACRO_EAST_SOUTH"]][1]:
        faults.append("segment buffer does not stand north of the FIR memory")
    return faults


def check_chains(design, settings):
    components = design["components"]
    scan_masters = {pair.split(":")[1] for pair in settings["CHANNEL_SCAN_FLOP_MAP"].split()}
    plain_masters = {pair.split(":")[0] for pair in settings["CHANNEL_SCAN_FLOP_MAP"].split()}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    faults = []

    leftover = [name for name, component in components.items() if component[0] in plain_masters]
    if leftover:
        faults.append(f"{len(leftover)} flops without scan, such as {plain(leftover[0])}")

    def loads(net, pin_name):
        return [(instance, pin) for instance, pin in design["nets"].get(net, [])
                if instance != "PIN" and pin == pin_name]

    def reach(net):
        # Buffers and inverter pairs that repair adds on a chain net are
        # passed through. Returns the nets reached and the scan inputs found,
        # each with the number of inversions on the way.
        nets, scan, queue = set(), [], [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            scan += [(instance, inversions) for instance, _ in loads(net, "SCD")]
            for instance, pin in design["nets"].get(net, []):
                if instance not in components or pin != "A":
                    continue
                master = components[instance][0]
                if BUFFER_PATTERN.fullmatch(master):
                    queue.append((net_of.get((instance, "X")), inversions))
                elif INVERTER_PATTERN.fullmatch(master):
                    queue.append((net_of.get((instance, "Y")), inversions + 1))
        return nets, scan

    seen = set()
    chains = int(settings["CHANNEL_SCAN_CHAINS"])
    lengths = []
    for chain in range(chains):
        scan_in = f"{settings['CHANNEL_SCAN_IN']}[{chain}]"
        scan_out = f"{settings['CHANNEL_SCAN_OUT']}[{chain}]"
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            faults.append(f"chain {chain} has no port {scan_in} or {scan_out}")
            continue
        net = net_of.get(("PIN", scan_in))
        flops = []
        while True:
            nets, scan = reach(net)
            if len(scan) > 1:
                faults.append(f"chain {chain} forks after {plain(flops[-1]) if flops else scan_in}")
                break
            if not scan:
                break
            flop, inversions = scan[0]
            if inversions % 2:
                faults.append(f"chain {chain} inverts ahead of {plain(flop)}")
            if flop in seen:
                faults.append(f"chain {chain} loops at {plain(flop)}")
                break
            seen.add(flop)
            flops.append(flop)
            net = net_of.get((flop, "Q"))
        lengths.append(len(flops))
        end_net = net_of.get(("PIN", scan_out))
        if not flops:
            faults.append(f"chain {chain} is empty")
        elif end_net is None or end_net not in reach(net_of.get((flops[-1], "Q")))[0]:
            faults.append(f"chain {chain} does not end at {scan_out}")
        elif fnmatch.fnmatchcase(plain(flops[-1]), settings["CHANNEL_SCAN_SYNC_FIRST"]):
            faults.append(f"chain {chain} ends on synchronizer stage {plain(flops[-1])}")
    missing = [name for name, component in components.items() if component[0] in scan_masters and name not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {plain(missing[0])}")
    spares = [name for name in seen if SPARE_NAME.fullmatch(plain(name))]
    print(f"  {len(spares)} spare flops on the chains")
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths):
        faults.append(f"chains are unbalanced: {lengths}")
    if not faults:
        print(f"  chains {lengths}")

    enable = net_of.get(("PIN", settings["CHANNEL_SCAN_ENABLE"]))
    if enable is not None and len(design["nets"][enable]) > 64:
        faults.append(f"{settings['CHANNEL_SCAN_ENABLE']} drives {len(design['nets'][enable]) - 1} pins without buffers")
    return faults


class SpareScan:
    """Rules of a spare flop's live pins: its reset is the one that most
    functional flops of its clock domain take, its scan enable comes from
    the scan enable port, both within the fanout limit, and it stands in a
    chain between a scan input or flop and a scan input or scan output."""

    def __init__(self, design, settings, pins):
        self.design = design
        self.pins = pins
        self.components = design["components"]
        self.level = "CHANNEL" if "CHANNEL_SCAN_ENABLE" in settings else "URIAL"
        self.enable = settings[f"{self.level}_SCAN_ENABLE"]
        self.scan_in = settings[f"{self.level}_SCAN_IN"]
        self.scan_out = settings[f"{self.level}_SCAN_OUT"]
        self.fanout = int(settings["SPARE_NET_FANOUT"])
        self.skip = settings["SPARE_RESET_SKIP"].split()
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
        self.domain_resets = self.count_resets()

    def master(self, instance):
        return self.components.get(instance, (None,))[0]

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            master = self.master(instance)
            if master in self.pins and pin in self.pins[master]["output"]:
                return instance
        return None

    def root(self, net, cells):
        # Back through the given cells to a port, or to another driver
        for _ in range(256):
            if net is None or any(instance == "PIN" for instance, _ in self.design["nets"].get(net, [])):
                return net
            instance = self.driver(net)
            if instance is None or not cells.fullmatch(self.master(instance)):
                return net
            pin = "CLK" if "CLK" in self.pins[self.master(instance)]["input"] else "A"
            net = self.net_of.get((instance, pin))
        return net

    def constant(self, net):
        instance = self.driver(self.root(net, REPEATER))
        return instance is not None and TIE_CELL.fullmatch(self.master(instance)) is not None

    def count_resets(self):
        counts = {}
        for name, component in self.components.items():
            master = component[0]
            if (SPARE_NAME.fullmatch(plain(name)) or master not in self.pins or "SCD" not in self.pins[master]["input"]
                    or any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in self.skip)):
                continue
            reset = self.net_of.get((name, "RESET_B"))
            if reset is None or self.constant(reset):
                continue
            domain = self.root(self.net_of.get((name, SPARE_CLOCK_PIN)), CLOCK_TREE_CELL)
            key = (domain, self.root(reset, REPEATER))
            counts[key] = counts.get(key, 0) + 1
        best = {}
        for (domain, reset), count in counts.items():
            if count > best.get(domain, (None, 0))[1]:
                best[domain] = (reset, count)
        return {domain: reset for domain, (reset, _) in best.items()}

    def successors(self, net):
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design["nets"].get(net, []):
                if instance == "PIN":
                    if pin.startswith(f"{self.scan_out}["):
                        found.append(pin)
                elif pin == "SCD":
                    found.append(instance)
                elif pin == "A" and REPEATER.fullmatch(self.master(instance) or ""):
                    output = "Y" if "Y" in self.pins[self.master(instance)]["output"] else "X"
                    queue.append(self.net_of.get((instance, output)))
        return found

    def faults(self, name, tie_nets):
        faults = []
        spare = plain(name)
        nets = {pin: self.net_of.get((name, pin)) for pin in ("RESET_B", "SCE", "SCD", "Q", SPARE_CLOCK_PIN)}
        for pin in ("RESET_B", "SCE", "SCD", "Q"):
            if nets[pin] is None:
                faults.append(f"{spare} {pin} is open")
            elif nets[pin] in tie_nets or self.constant(nets[pin]):
                faults.append(f"{spare} {pin} is held by a tie cell")
        if faults:
            return faults

        # Reset and scan enable
        domain = self.root(nets[SPARE_CLOCK_PIN], CLOCK_TREE_CELL)
        reset = self.root(nets["RESET_B"], REPEATER)
        wanted = self.domain_resets.get(domain)
        if reset != wanted:
            faults.append(f"{spare} RESET_B comes from {plain(reset)}, and its domain's reset is "
                          f"{plain(wanted) if wanted else 'unknown'}")
        enable = self.root(nets["SCE"], REPEATER)
        if ("PIN", self.enable) not in self.design["nets"].get(enable, []):
            faults.append(f"{spare} SCE comes from {plain(enable)}, not from {self.enable}")
        for pin in ("RESET_B", "SCE"):
            loads = [instance for instance, _ in self.design["nets"][nets[pin]]
                     if instance != "PIN" and instance != self.driver(nets[pin])]
            if len(loads) > self.fanout:
                faults.append(f"{spare} {pin} net {plain(nets[pin])} drives {len(loads)} pins, over {self.fanout}")

        # Place in a chain
        source = self.root(nets["SCD"], REPEATER)
        upstream = self.driver(source)
        from_port = any(instance == "PIN" and pin.startswith(f"{self.scan_in}[")
                        for instance, pin in self.design["nets"].get(source, []))
        if not from_port and (upstream is None or self.net_of.get((upstream, "Q")) != source
                              or "SCD" not in self.pins.get(self.master(upstream), {}).get("input", [])):
            faults.append(f"{spare} SCD is fed by neither a scan flop nor a scan input port")
        downstream = self.successors(nets["Q"])
        if len(downstream) != 1:
            faults.append(f"{spare} Q reaches {len(downstream)} scan inputs or outputs, not one")
        return faults


def spare_faults(design, settings, sizes, pins, area, minimum, maximum, clock_pins, used=frozenset()):
    components = design["components"]
    dbu = design["dbu"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    tie_master = settings["SPARE_TIE_CELL"]

    # Group content from the settings
    cells = {}
    for entry in settings["SPARE_GROUP_CELLS"].split():
        master, count = entry.split(":")
        cells.update({f"{master}_{index}": master for index in range(int(count))})
    missing = sorted({tie_master, *cells.values()} - set(pins))
    if missing:
        return 0, [f"no LEF pins for {', '.join(missing)}"]
    live = settings["SPARE_FLOP_LIVE_PINS"].split()
    scan_flops = {master for master in set(cells.values()) if "SCD" in pins[master]["input"]}
    inputs = {master: [pin for pin in pins[master]["input"]
                       if pin != SPARE_CLOCK_PIN and not (master in scan_flops and pin in live)]
              for master in set(cells.values())}
    ties = -(-sum(len(inputs[master]) for master in cells.values()) // fanout)
    wanted = dict(cells, **{f"tie_{index}": tie_master for index in range(ties)})
    tie_outputs = set(pins[tie_master]["output"])

    groups = {}
    for name in components:
        match = SPARE_NAME.fullmatch(plain(name))
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    tie_nets = {}
    for net in design["nets"]:
        match = SPARE_TIE_NET.fullmatch(plain(net))
        if match:
            tie_nets.setdefault(match.group(1), set()).add(net)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # A leaf of the clock tree: after the tree is built a spare flop may
    # stand alone on a leaf net, which a buffer of the tree drives.
    def tree_driven(net):
        for instance, pin in design["nets"][net]:
            master = components.get(instance, (None,))[0]
            if (master in pins and pin in pins[master]["output"] and CLOCK_TREE_CELL.fullmatch(master)
                    and not SPARE_NAME.fullmatch(plain(instance))):
                return True
        return False

    def drives_tie(instance, pin):
        return instance in components and components[instance][0] == tie_master and pin in tie_outputs

    scan_live = SpareScan(design, settings, pins)

    faults = []
    if not minimum <= len(groups) <= maximum:
        wanted_count = str(minimum) if minimum == maximum else f"{minimum} to {maximum}"
        faults.append(f"{len(groups)} spare groups, {wanted_count} wanted")
    llx, lly, urx, ury = area
    for number, members in sorted(groups.items()):
        prefix = f"spare_g{number}"
        own_nets = tie_nets.get(number, set())

        # Content
        for suffix, master in wanted.items():
            if suffix not in members:
                faults.append(f"{prefix} lacks {prefix}_{suffix}")
            elif components[members[suffix]][0] != master:
                faults.append(f"{plain(members[suffix])} is a {components[members[suffix]][0]}, not a {master}")
        for suffix, name in members.items():
            if suffix not in wanted:
                faults.append(f"{plain(name)} is not in the cell list of a group")

        # Area
        for name in members.values():
            box = footprint(components[name], sizes, dbu)
            if box[0] < llx or box[1] < lly or box[2] > urx or box[3] > ury:
                faults.append(f"{plain(name)} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) lies outside the spare area")

        # Tie nets
        for net in sorted(own_nets):
            drivers = [instance for instance, pin in design["nets"][net] if drives_tie(instance, pin)]
            loads = [instance for instance, pin in design["nets"][net]
                     if instance in components and not drives_tie(instance, pin)]
            if len(drivers) != 1 or drivers[0] not in members.values():
                faults.append(f"{plain(net)} is not driven by exactly one tie cell of {prefix}")
            if len(loads) > fanout:
                faults.append(f"{plain(net)} drives {len(loads)} inputs, over {fanout}")

        # Inputs and clock. A spare that an ECO has taken into the logic
        # is listed as used, and must then have left its ties.
        for suffix, name in members.items():
            master = wanted.get(suffix)
            if master not in inputs or components[name][0] != master:
                continue
            tied = [net_of.get((name, pin)) in own_nets for pin in inputs[master]]
            if plain(name) in used:
                if all(tied):
                    faults.append(f"{plain(name)} is listed as used but every input is on a tie net of {prefix}")
            else:
                for pin, on_tie in zip(inputs[master], tied):
                    if not on_tie:
                        faults.append(f"{plain(name)} {pin} is not on a tie net of {prefix}")
            if master in scan_flops and plain(name) not in used:
                faults += scan_live.faults(name, own_nets)
            if SPARE_CLOCK_PIN not in pins[master]["input"]:
                continue
            clock = net_of.get((name, SPARE_CLOCK_PIN))
            if clock is None:
                faults.append(f"{plain(name)} {SPARE_CLOCK_PIN} is open")
            elif SPARE_TIE_NET.fullmatch(plain(clock)) or any(drives_tie(*pair) for pair in design["nets"][clock]):
                faults.append(f"{plain(name)} {SPARE_CLOCK_PIN} is on the tie net {plain(clock)}")
            elif not any(instance in components and pin in clock_pins and not SPARE_NAME.fullmatch(plain(instance))
                         for instance, pin in design["nets"][clock]) and not tree_driven(clock):
                faults.append(f"{plain(name)} {SPARE_CLOCK_PIN} is on {plain(clock)}, which clocks nothing else"
                              " and no clock tree cell drives")
    return len(groups), faults


def first_faults(faults, count=10):
    if len(faults) > count:
        return faults[:count] + [f"and {len(faults) - count} more"]
    return faults


def check_spares(design, settings, sizes, pins, global_placement, used=frozenset()):
    # Groups may be taken out for area only after the last ECO stage
    maximum = int(settings["CHANNEL_SPARE_GROUPS"])
    minimum = maximum if global_placement else int(settings["CHANNEL_SPARE_GROUPS_MIN"])
    area = logic_box(design, settings, sizes)
    clock_pins = {SPARE_CLOCK_PIN, *settings["CHANNEL_SRAM_CLOCK_PINS"].split()}
    count, faults = spare_faults(design, settings, sizes, pins, area, minimum, maximum, clock_pins, used)
    dbu = design["dbu"]
    print(f"  {count} spare groups ({minimum} to {maximum} wanted) in x {area[0] / dbu:.2f} to {area[2] / dbu:.2f} um")
    return first_faults(faults)


def check_layers(design, settings):
    faults = []
    if settings["CHANNEL_MIN_ROUTING_LAYER"] != "Metal1" or settings["CHANNEL_MAX_ROUTING_LAYER"] != "Metal5":
        faults.append("signal routing is not Metal1 to Metal5")
    if settings["CHANNEL_PDN_PIN_LAYER"] != "TopMetal1":
        faults.append("supply pins are not on TopMetal1")
    signal_layers = {f"Metal{index}" for index in range(1, 6)}
    for name, pin in design["pins"].items():
        layers = {box[0] for box in pin["layers"]}
        if pin["use"] in SUPPLY_USES and layers != {"TopMetal1"}:
            faults.append(f"supply pin {name} on {sorted(layers)}")
        if pin["use"] not in SUPPLY_USES and not layers <= signal_layers:
            faults.append(f"signal pin {name} on {sorted(layers)}")
    if "TopMetal2" in design["special_layers"]:
        faults.append("the grid reaches TopMetal2, which belongs to the top")
    return faults


def run_checks(def_path, settings, sizes, pins, global_placement=False):
    design = read_def(def_path)
    checks = [
        ("utilization", lambda: check_utilization(design, settings, sizes)),
        ("halo", lambda: check_halo(design, settings, sizes, global_placement)),
        ("pins", lambda: check_pins(design, settings)),
        ("macros", lambda: check_macros(design, settings, sizes)),
        ("chains", lambda: check_chains(design, settings)),
        ("spares", lambda: check_spares(design, settings, sizes, pins, global_placement)),
        ("layers", lambda: check_layers(design, settings)),
    ]
    failed = {}
    for name, check in checks:
        faults = check()
        print(f"{'FAIL' if faults else 'PASS'} {name}")
        for fault in faults:
            print(f"  {fault}")
        if faults:
            failed[name] = faults
    print(f"floorplan: {len(checks) - len(failed)} passed, {len(failed)} failed")
    return failed


# --------------------------------------------------------------------------
# Self-test on damaged copies
# --------------------------------------------------------------------------

def remove_pin(text, instance, pin):
    return text.replace(f" ( {instance} {pin} )", "", 1)


def add_pin(text, net, instance, pin):
    # A net statement, not the port of the same name
    return re.sub(rf"(- {re.escape(net)} )(?=\( )", lambda match: f"{match.group(1)}( {instance} {pin} ) ", text,
                  count=1)


def remove_instances(text, pattern):
    text = re.sub(rf"^[ \t]*- {pattern} \S+ \+[^;]*;\n", "", text, flags=re.M)
    return re.sub(rf" \( {pattern} \S+ \)", "", text)


def first_load(text, net):
    return re.search(rf"- {net} \( \S+ \S+ \) \( (\S+) (\S+) \)", text).groups()


def net_on(text, instance, pin):
    return re.search(rf"^[ \t]*- (\S+) [^;]*?\( {re.escape(instance)} {pin} \)", text, flags=re.M).group(1)


def spare_flop(text, number):
    return re.search(rf"\( (spare_g{number}_\S+) CLK \)", text).group(1)


def unchain(text, flop):
    # The flop's scan input net takes every load of its output net.
    source = net_on(text, flop, "SCD")
    output = net_on(text, flop, "Q")
    statement = re.search(rf"^[ \t]*- {re.escape(output)} [^;]*;", text, flags=re.M).group(0)
    text = remove_pin(text, flop, "SCD")
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0]):
        if instance != flop:
            text = add_pin(remove_pin(text, instance, pin), source, instance, pin)
    return text


def damaged_copies(def_path, settings):
    text = open(def_path).read()
    west = settings["CHANNEL_MACRO_WEST"]
    flipped = re.sub(rf"(- \S+ {west} \+ \w+ \( -?\d+ -?\d+ \)) W ;", r"\1 FW ;", text, count=1)
    yield "macros", "west SRAM mirrored", flipped

    moved = re.sub(r"(- seg_valid \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)",
                   lambda match: f"{match.group(1)}0 700000{match.group(4)}", text, count=1, flags=re.S)
    yield "pins", "seg_valid moved to the west edge", moved

    broken = re.sub(r"(\( PIN scan_in\[1\] \)) \( \S+ SCD \)", r"\1", text, count=1)
    yield "chains", "chain 1 cut after scan_in[1]", broken

    flop = re.search(r"^[ \t]*- (?!spare_)\S+ (sg13g2_sdfrbpq?_\d) (\+[^;]*;)$", text, flags=re.M)
    added = text.replace(flop.group(0), f"{flop.group(0)}\n    - extra_scan_flop {flop.group(1)} {flop.group(2)}", 1)
    yield "chains", "functional scan flop added off every chain", added

    # Spare groups
    llx = core_box(settings, int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)))[0]
    instance, _ = first_load(text, "spare_g05_lo_2")
    moved = re.sub(rf"(- {instance} \S+ \+ PLACED \( )-?\d+", rf"\g<1>{llx}", text, count=1)
    yield "spares", f"{instance} moved onto the west SRAM", moved

    flop = re.search(r"\( (spare_g07_\S+) CLK \)", text).group(1)
    tied = add_pin(remove_pin(text, flop, "CLK"), "spare_g07_lo_3", flop, "CLK")
    yield "spares", "spare_g07 flop clocked from its tie net", tied

    flop = re.search(r"\( (spare_g06_\S+) CLK \)", text).group(1)
    yield "spares", "spare_g06 flop clock left open", remove_pin(text, flop, "CLK")

    flop = re.search(r"\( (spare_g08_\S+) CLK \)", text).group(1)
    net = f"    - lone_clock ( {flop} CLK ) + USE CLOCK ;\n"
    alone = remove_pin(text, flop, "CLK").replace("END NETS", f"{net}END NETS", 1)
    yield "spares", "spare_g08 flop clocked from a net of its own", alone

    last = max(re.findall(r"- spare_g(\d\d)_tie_0 ", text))
    deleted = re.sub(rf"^[ \t]*- spare_g{last}_lo_\d+ [^;]*;\n", "", text, flags=re.M)
    yield "spares", f"group spare_g{last} deleted", remove_instances(deleted, rf"spare_g{last}_\S+")

    instance, pin = first_load(text, "spare_g02_lo_3")
    overloaded = add_pin(remove_pin(text, instance, pin), "spare_g02_lo_0", instance, pin)
    yield "spares", "spare_g02_lo_0 given one load too many", overloaded

    instance, pin = first_load(text, "spare_g03_lo_1")
    yield "spares", f"{instance} {pin} left open", remove_pin(text, instance, pin)

    instance, _ = first_load(text, "spare_g04_lo_3")
    yield "spares", f"{instance} deleted", remove_instances(text, re.escape(instance))

    # Spare flops in the chains
    flop = spare_flop(text, "09")
    tied = add_pin(remove_pin(text, flop, "RESET_B"), "spare_g09_lo_3", flop, "RESET_B")
    yield "spares", "spare_g09 flop RESET_B tied low", tied

    flop = spare_flop(text, "10")
    yield "chains", "spare_g10 flop left out of its chain", unchain(text, flop)

    flop = spare_flop(text, "11")
    moved = add_pin(remove_pin(text, flop, "SCE"), net_on(text, flop, "RESET_B"), flop, "SCE")
    yield "spares", "spare_g11 flop SCE on its reset net", moved

    flop = spare_flop(text, "12")
    core_reset = add_pin(remove_pin(text, flop, "RESET_B"), "core_rst_n", flop, "RESET_B")
    yield "spares", "spare_g12 flop RESET_B on core_rst_n", core_reset


def self_test(def_path, settings, sizes, pins, global_placement):
    print("-- undamaged layout")
    known = run_checks(def_path, settings, sizes, pins, global_placement)
    clean = not known
    print(f"{'PASS' if clean else 'FAIL'} self-test: undamaged layout {'passes' if clean else 'fails'}")
    passed, failed = int(clean), int(not clean)
    with tempfile.TemporaryDirectory() as folder:
        for expected, description, text in damaged_copies(def_path, settings):
            path = os.path.join(folder, "damaged.def")
            open(path, "w").write(text)
            print(f"-- {description}")
            # Where the undamaged layout fails the same check, only a new
            # fault counts as caught.
            faults = run_checks(path, settings, sizes, pins, global_placement).get(expected, [])
            caught = bool(set(faults) - set(known.get(expected, [])))
            print(f"{'PASS' if caught else 'FAIL'} self-test: {description} {'caught' if caught else 'missed'}")
            passed += caught
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of eq_channel")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings of eq_channel, then the spare group settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="the layout is not yet legalized")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    pins = read_lef_pins(args.lef)
    if args.self_test:
        return 0 if self_test(args.def_path, settings, sizes, pins, args.global_placement) else 1
    return 1 if run_checks(args.def_path, settings, sizes, pins, args.global_placement) else 0


if __name__ == "__main__":
    sys.exit(main())
