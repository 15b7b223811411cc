# ==========================================================================
# gatelevel.py
# Netlist reading, scan chain tracing and simulator runs
# ==========================================================================

import os
import re
import shlex
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = [f"RM_IHPSG13_1P_256x{width}_c2_bm_bist" for width in (32, 48, 64)]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
LOCKUP = re.compile(r"sg13g2_dll\w+")


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 1


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    tokens = TOKEN.findall(COMMENT.sub(" ", open(path).read()))
    modules = {}
    module = None
    position = 0

    def expression(index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                bits += part
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return ["'const"] * constant_width(token), index + 1
        if token[0].isdigit():
            return ["'const"], index + 1
        name = token.lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
            return [f"{name}[{tokens[index + 1]}]"], index + 3
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            span = None
            if words and words[0] == "[":
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word.lstrip("\\")
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.ports[name] = (token, span)
            position = end + 1
        elif token == "assign":
            target, index = expression(position + 1)
            source, index = expression(index + 1)
            module.assigns += list(zip(target, source))
            position = index + 1
        elif module is not None:
            master = token.lstrip("\\")
            index = position + 1
            if tokens[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    if depth == 0:
                        break
                index += 1
            name = tokens[index].lstrip("\\")
            index += 2
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1].lstrip("\\")
                if tokens[index + 3] == ")":
                    pins[pin] = []
                    index += 4
                    continue
                bits, index = expression(index + 3)
                pins[pin] = bits
                index += 1
            module.instances.append((master, name, pins))
            position = index + 2
        else:
            position += 1
    return modules


# --------------------------------------------------------------------------
# Scan chain tracing
# --------------------------------------------------------------------------

def port_bits(module, port):
    direction, span = module.ports[port]
    if span is None:
        return [port]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def trace_chains(module, chain_count, blocks=None):
    """Follows scan_in[k] to scan_out[k] through scan flops, buffers,
    inverters, lockup latches and hardened blocks whose chains are known.
    blocks maps a master to the lengths of its chains."""
    blocks = blocks or {}
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((master, name, pin, position, pins))
    aliases = {}
    for target, source in module.assigns:
        aliases.setdefault(source, []).append(target)
    outputs = set(port_bits(module, "scan_out")) if "scan_out" in module.ports else set()

    def next_elements(net):
        found, seen, queue = [], set(), [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inversions, None))
            for target in aliases.get(net, []):
                queue.append((target, inversions))
            for master, name, pin, position, pins in loads.get(net, []):
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", name, inversions, pins))
                elif master in blocks and pin == "scan_in":
                    bit = len(pins["scan_in"]) - 1 - position
                    found.append(("block", name, inversions, (master, bit, pins)))
                elif BUFFER.fullmatch(master) and pin == "A":
                    queue += [(bit, inversions) for bit in pins.get("X", [])]
                elif INVERTER.fullmatch(master) and pin == "A":
                    queue += [(bit, inversions + 1) for bit in pins.get("Y", [])]
                elif LOCKUP.fullmatch(master) and pin == "D":
                    queue += [(bit, inversions) for bit in pins.get("Q", [])]
        return found

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        expected_end = f"scan_out[{chain}]"
        net, length, inversions, fault, end = start, 0, 0, None, None
        while fault is None and end is None:
            found = next_elements(net)
            if len(found) != 1:
                fault = (f"forks after {length} flops" if found else f"stops after {length} flops")
                break
            kind, name, steps, detail = found[0]
            inversions += steps
            if kind == "port":
                end = name
            elif kind == "flop":
                if name in on_chain:
                    fault = f"loops at {name}"
                    break
                on_chain.add(name)
                length += 1
                net = detail["Q"][0] if detail.get("Q") else None
                if net is None:
                    fault = f"flop {name} has no Q net"
            else:
                master, bit, pins = detail
                block_length, block_inversions = blocks[master][bit]
                length += block_length
                inversions += block_inversions
                outputs_of_block = pins.get("scan_out", [])
                net = outputs_of_block[len(outputs_of_block) - 1 - bit]
        if end is not None and end != expected_end:
            fault = f"ends at {end}"
        chains.append({"chain": chain, "length": length, "inverted": inversions % 2, "fault": fault})
    scan_flops = [name for master, name, _ in module.instances if SCAN_FLOP.fullmatch(master)]
    unchained = [name for name in scan_flops if name not in on_chain]
    return chains, unchained


# --------------------------------------------------------------------------
# Simulator runs
# --------------------------------------------------------------------------

def kit_models():
    files = [
        os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(KIT_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    files += [os.path.join(KIT_REF, "sg13g2_sram", "verilog", f"{master}.v") for master in SRAM_MASTERS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"cell model {missing[0]} is missing")
    return files


def template(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"{name} is not set; run the check through make")
    return value


def simulate(folder, name, sources, tops, args=(), netlist=False, activity=None):
    """Runs one simulation and returns its log text. activity is a tuple of
    (SAIF file, scope, start time in ns) or None."""
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"source {path} is missing")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    words = [template("CHECK_SIM_NETLIST")] if netlist else []
    if activity:
        saif, scope, start = activity
        words.append(template("CHECK_SIM_ACTIVITY").format(file=os.path.abspath(saif), scope=scope,
                                                          start_ps=f"{1000 * start:.0f}"))
    words += list(args)
    tops_text = " ".join(template("CHECK_SIM_TOP").format(top=top) for top in tops)
    command = template("CHECK_SIM_RUN").format(files=file_list, tops=tops_text, args=" ".join(words))
    log = os.path.join(folder, f"{name}.log")
    with open(os.path.join(folder, f"{name}.cmd"), "w") as handle:
        handle.write(command + "\n")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    return status, text


def bench_verdict(text):
    lines = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    if not lines:
        return None
    return lines[-1]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Activity at cell pins
# --------------------------------------------------------------------------

SAIF_ENTRY = re.compile(r"^\((\S+) ((?:\(\w+ \d+\)\s*)+)\)$")
SAIF_NAME = re.compile(r"([^A-Za-z0-9_])")


def saif_name(name):
    return SAIF_NAME.sub(r"\\\1", name)


def read_saif_nets(path):
    """Header lines and net activity by scope of a SAIF file that lists nets
    alone, one entry a line."""
    header, scopes, stack, instances = [], {}, [], []
    for line in open(path):
        line = line.strip()
        if line.startswith("(INSTANCE "):
            instances.append(line.split(None, 1)[1].replace("\\", ""))
            stack.append("instance")
        elif line in ("(NET", "(SAIFILE"):
            stack.append(line)
            if line == "(SAIFILE":
                header.append(line)
        elif line == ")":
            if stack and stack.pop() == "instance":
                instances.pop()
        elif not instances:
            header.append(line)
        else:
            match = SAIF_ENTRY.match(line)
            if match:
                nets = scopes.setdefault("/".join(instances), {})
                nets[match.group(1).replace("\\", "")] = match.group(2).strip()
    return header, scopes


def write_pin_saif(source, target, scope, modules, top):
    """Copies each net's activity to the cell pins on it, which the power
    reader looks up, and keeps the nets of hardened blocks' ports."""
    header, scopes = read_saif_nets(source)
    lines = header[:]
    depth = 0
    for word in scope.split("/"):
        lines.append(f"(INSTANCE {saif_name(word)}")
        depth += 1
    annotated = [0]

    def emit(module, path):
        nets = scopes.get(path, {})
        lines.append("(NET")
        lines.extend(f"({saif_name(net)} {activity})" for net, activity in nets.items())
        lines.append(")")
        for master, name, pins in module.instances:
            if master in modules:
                lines.append(f"(INSTANCE {saif_name(name)}")
                emit(modules[master], f"{path}/{name}")
                lines.append(")")
                continue
            entries = [f"({saif_name(pin)} {nets[bits[0]]})" for pin, bits in pins.items()
                       if len(bits) == 1 and bits[0] in nets]
            if entries:
                annotated[0] += len(entries)
                lines.append(f"(INSTANCE {saif_name(name)}")
                lines.append("(NET")
                lines.extend(entries)
                lines.append(")")
                lines.append(")")

    emit(modules[top], scope)
    lines.extend([")"] * (depth + 1))
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return annotated[0]
