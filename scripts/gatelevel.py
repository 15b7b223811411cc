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

# Spare flops of the metal-only ECO, which stand in the chains like any
# other scan flop and are listed on their own in the shift report
SPARE_FLOP = re.compile(r"(?:.*/)?spare_g\d+_\w+")


def is_spare(name):
    return SPARE_FLOP.fullmatch(name) is not None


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
        self.escaped = set()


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
            if tokens[index].startswith("\\"):
                module.escaped.add(name)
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


def trace_chains(module, chain_count, blocks=None, block_orders=None):
    """Follows scan_in[k] to scan_out[k] through scan flops, buffers,
    inverters, lockup latches and hardened blocks whose chains are known.
    blocks maps a master to the lengths of its chains. Each chain also gets
    its flops from scan_in on, as (name, inversions mod 2) pairs; a block's
    flops come from block_orders, which maps a master to those lists, and
    stand as INSTANCE/FLOP. Without them the chain's flops are None."""
    blocks = blocks or {}
    block_orders = block_orders or {}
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
        flops = []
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
                if flops is not None:
                    flops.append((name, inversions % 2))
                net = detail["Q"][0] if detail.get("Q") else None
                if net is None:
                    fault = f"flop {name} has no Q net"
            else:
                master, bit, pins = detail
                block_length, block_inversions = blocks[master][bit]
                if flops is not None and master in block_orders:
                    flops += [(f"{name}/{flop}", (inversions + parity) % 2)
                              for flop, parity in block_orders[master][bit]]
                else:
                    flops = None
                length += block_length
                inversions += block_inversions
                outputs_of_block = pins.get("scan_out", [])
                net = outputs_of_block[len(outputs_of_block) - 1 - bit]
        if end is not None and end != expected_end:
            fault = f"ends at {end}"
        chains.append({"chain": chain, "length": length, "inverted": inversions % 2, "fault": fault,
                       "flops": flops})
    scan_flops = [name for master, name, _ in module.instances if SCAN_FLOP.fullmatch(master)]
    unchained = [name for name in scan_flops if name not in on_chain]
    return chains, unchained


# --------------------------------------------------------------------------
# Flat view of a hierarchy
# --------------------------------------------------------------------------

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def path_speller(modules, top):
    """Function that writes an instance path joined by '/' as the netlists
    write each name, with the backslash of an escaped name."""
    masters = {name: {instance: master for master, instance, _ in module.instances}
               for name, module in modules.items()}

    def spelled(path):
        module = top
        words = []
        for part in path.split("/"):
            escaped = not PLAIN_NAME.fullmatch(part) or (module in modules and part in modules[module].escaped)
            words.append(f"\\{part}" if escaped else part)
            module = masters.get(module, {}).get(part)
        return "/".join(words)

    return spelled


def flatten(modules, top):
    """Leaf instances of top through every level found in modules, as
    (master, path, pins) with paths and nets joined by '/'. Nets joined by
    ports and assigns share one name, that of the highest level."""
    parent = {}
    tied = set()

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    def union(upper, lower):
        upper, lower = find(upper), find(lower)
        if upper != lower:
            parent[lower] = upper

    leaves = []

    def walk(module, prefix):
        def scoped(net):
            return net if net == "'const" else prefix + net

        for target, source in module.assigns:
            if source == "'const":
                tied.add(scoped(target))
            else:
                union(scoped(source), scoped(target))
        for master, name, pins in module.instances:
            path = prefix + name
            if master not in modules:
                leaves.append((master, path, {pin: [scoped(bit) for bit in bits] for pin, bits in pins.items()}))
                continue
            child = modules[master]
            for pin, bits in pins.items():
                if pin not in child.ports:
                    raise CheckError(f"{path} has pin {pin}, which {master} lacks")
                ports = port_bits(child, pin)
                if len(ports) != len(bits):
                    raise CheckError(f"{path} pin {pin} has {len(bits)} bits, {master} port {len(ports)}")
                for port, bit in zip(ports, bits):
                    if bit == "'const":
                        tied.add(f"{path}/{port}")
                    else:
                        union(scoped(bit), f"{path}/{port}")
            walk(child, path + "/")

    walk(modules[top], "")
    tied_roots = {find(net) for net in tied}

    def canonical(net):
        if net == "'const":
            return net
        root = find(net)
        return "'const" if root in tied_roots else root

    return [(master, path, {pin: [canonical(bit) for bit in bits] for pin, bits in pins.items()})
            for master, path, pins in leaves], canonical


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------

def kit_liberty(corner="slow_1p08V_125C"):
    path = os.path.join(KIT_REF, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    if not os.path.isfile(path):
        raise CheckError(f"cell library {path} is missing")
    return path


BRACE = re.compile(r"[{}]")


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = BRACE.search(text, index)
        if brace is None:
            raise CheckError("unbalanced braces in a Liberty file")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start:index - 1]


LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(expression):
    """Liberty function text as a Python function of a dict of 0/1 values."""
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = LIBERTY_TOKEN.match(expression, position)
        if match is None:
            raise CheckError(f"cannot read the cell function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(1 - {primary()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise CheckError(f"unbalanced cell function {expression!r}")
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    code = either()
    if index[0] != len(tokens):
        raise CheckError(f"cannot read the cell function {expression!r}")
    return eval(f"lambda v: {code}")


def read_liberty(path):
    """Pins of each cell as {pin: (direction, function text or None)}."""
    text = COMMENT.sub(" ", open(path).read())
    cells = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = group_body(text, cell.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[cell.group(1)] = pins
    return cells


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


def simulate(folder, name, sources, tops, args=(), netlist=False, activity=None, timeout=None, delays=None):
    """Runs one simulation and returns its log text. activity is a tuple of
    (SAIF file, scope, start time in ns) or None. delays is a tuple of (SDF
    file, scope, timing check report) or None. timeout is in seconds."""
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
    if delays:
        sdf, scope, violations = delays
        words.append(template("CHECK_SIM_DELAYS").format(file=os.path.abspath(sdf), scope=scope,
                                                        violations=os.path.abspath(violations)))
    words += list(args)
    tops_text = " ".join(template("CHECK_SIM_TOP").format(top=top) for top in tops)
    command = template("CHECK_SIM_RUN").format(files=file_list, tops=tops_text, args=" ".join(words))
    log = os.path.join(folder, f"{name}.log")
    with open(os.path.join(folder, f"{name}.cmd"), "w") as handle:
        handle.write(command + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation {name} still running after {timeout} s, log {log}")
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
