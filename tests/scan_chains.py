# =============================================================================
# scan_chains.py -- scan chains traced through a gate netlist
# =============================================================================

import re
from collections import defaultdict
from pathlib import Path

CHAINS = 8
LANE_MODULE = "vdiv_lane"

# Cell roles on a scan path, by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")

# =============================================================================
# Netlist reader
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise ValueError(f"{path}: expected {symbol!r}, found {tokens[position]!r}")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        position += 1
        expect(":")
        low = int(tokens[position])
        position += 1
        expect("]")
        return high, low

    def parse_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += parse_expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = list(digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0"))
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                bits = list(format(number, f"0{int(width)}b"))
            return [f"1'b{bit}" for bit in bits[-int(width):]]
        name = plain_name(token)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(plain_name(tokens[position]))
        modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(plain_name(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                bounds = parse_range() if tokens[position] == "[" else None
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = plain_name(tokens[position])
                        if bounds:
                            module.ranges[name] = bounds
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(plain_name(keyword), plain_name(tokens[position + 1]))
                position += 2
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain_name(tokens[position])
                    position += 1
                    expect("(")
                    instance.pins[pin] = parse_expression(module) if tokens[position] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append(instance)
        position += 1
    return modules


# =============================================================================
# Chain trace
# =============================================================================

class Element:
    """One stage of a chain, a scan flop or a lockup latch, with the number
    of inverters on the link into it."""

    def __init__(self, scope, name, master, kind, inverters):
        self.scope = scope
        self.name = name
        self.master = master
        self.kind = kind
        self.inverters = inverters

    @property
    def path(self):
        return ".".join(self.scope + [self.name])


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.faults = []
        self.out_inverters = 0

    @property
    def flops(self):
        return sum(1 for element in self.elements if element.kind == "flop")

    @property
    def parity(self):
        """1 where scan_out is the complement of the bit shifted in."""
        return (self.flops + sum(element.inverters for element in self.elements) + self.out_inverters) % 2


def stage_parities(elements, out_inverters=0):
    """Depth (flops passed) and parity of the value at each stage's output."""
    depth = parity = 0
    stages = []
    for element in elements:
        parity += element.inverters
        if element.kind == "flop":
            depth += 1
            parity += 1
        stages.append((depth, parity % 2))
    return stages


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def sinks(self, module):
        key = ("sinks", module.name)
        if key in self.cache:
            return self.cache[key]
        loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    loads[bit].append((instance, pin, index, len(bits)))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads[source].append((None, target, 0, 1))
        self.cache[key] = loads
        return loads

    def scan_outputs(self, module):
        key = ("outputs", module.name)
        if key not in self.cache:
            self.cache[key] = set(module.bits("scan_out")) if "scan_out" in module.directions else set()
        return self.cache[key]

    def step(self, module, net, exclude):
        """Chain stages reached from a net through buffers and inverters."""
        loads = self.sinks(module)
        outputs = self.scan_outputs(module)
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverters = frontier.pop()
            if current in outputs:
                found.append(("port", current, inverters))
            for instance, pin, index, width in loads.get(current, []):
                if instance is None:
                    if pin not in seen:
                        seen.add(pin)
                        frontier.append((pin, inverters))
                    continue
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    if instance is not exclude:
                        found.append(("flop", instance, inverters))
                elif LATCH.match(master) and pin == "D":
                    if instance is not exclude:
                        found.append(("latch", instance, inverters))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, width - 1 - index), inverters))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = instance.pins.get("Y", [])
                    if output and output[0] not in seen:
                        seen.add(output[0])
                        frontier.append((output[0], inverters + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, module):
        chains = []
        for index in range(CHAINS):
            chain = Chain(index)
            chains.append(chain)
            net = f"scan_in[{index}]"
            exclude = None
            inverters = 0
            visited = set()
            while True:
                found = self.step(module, net, exclude)
                if not found:
                    chain.faults.append(f"chain {index} ends at net {net} with no next stage")
                    break
                if len(found) > 1:
                    names = ", ".join(item[1].name if isinstance(item[1], Instance) else str(item[1])
                                      for item in found[:4])
                    chain.faults.append(f"chain {index} forks at net {net} into {names}")
                    break
                kind, target, extra = found[0]
                inverters += extra
                if kind == "port":
                    if target != f"scan_out[{index}]":
                        chain.faults.append(f"chain {index} leaves at {target}")
                    chain.out_inverters = inverters
                    break
                if kind == "block":
                    block, bit = target
                    if bit != index:
                        chain.faults.append(f"chain {index} enters {block.name} at scan_in[{bit}]")
                    inner = self.trace_block(block, bit)
                    if inner.elements:
                        inner.elements[0].inverters += inverters
                        inverters = 0
                    chain.elements += inner.elements
                    chain.faults += [f"{block.name}: {fault}" for fault in inner.faults]
                    inverters += inner.out_inverters
                    outputs = block.pins["scan_out"]
                    net = outputs[len(outputs) - 1 - bit]
                    exclude = None
                    continue
                instance = target
                if instance.name in visited:
                    chain.faults.append(f"chain {index} loops at {instance.name}")
                    break
                visited.add(instance.name)
                chain.elements.append(Element([], instance.name, instance.master, kind, inverters))
                inverters = 0
                net = instance.pins["QN" if kind == "flop" else "Q"][0]
                exclude = instance
        return chains

    def trace_block(self, block, bit):
        key = ("block", block.master, bit)
        if key not in self.cache:
            self.cache[key] = self.trace(self.modules[block.master])[bit]
        template = self.cache[key]
        chain = Chain(bit)
        chain.faults = list(template.faults)
        chain.out_inverters = template.out_inverters
        for element in template.elements:
            chain.elements.append(Element([block.name] + element.scope, element.name, element.master,
                                          element.kind, element.inverters))
        return chain


def scan_cells(modules, top, prefix=""):
    """Every scan flop, plain flop and latch under top, as paths."""
    scan, plain, latches = [], [], []
    for instance in modules[top].instances:
        if instance.master in modules:
            inner = scan_cells(modules, instance.master, f"{prefix}{instance.name}.")
            scan += inner[0]
            plain += inner[1]
            latches += inner[2]
        elif SCAN_FLOP.match(instance.master):
            scan.append(prefix + instance.name)
        elif PLAIN_FLOP.match(instance.master):
            plain.append(prefix + instance.name)
        elif LATCH.match(instance.master):
            latches.append(prefix + instance.name)
    return scan, plain, latches


# =============================================================================
# Chain order report
# =============================================================================

# The layout writes the order in one of two forms. The lane's is a table of
# chain, position and instance, flops only. The top's has a "chain N" line
# per chain, then a row per stage with its kind (port, latch, flop or lane)
# and element, a lane standing for its own chain from scan_in[N]. Names keep
# the Tcl escapes of their brackets.
LANE_ROW = re.compile(r"^(\w+)/scan_in\[(\d+)\]$")


def normalise(name):
    return name.replace("\\", "").replace("/", ".").strip()


class OrderError(Exception):
    pass


def read_order(path, kinds, lane_orders=None):
    """Stages of each chain as the report lists them: (kind, path) pairs.

    kinds maps every flop and latch path of the netlist to its kind, and
    lane_orders gives a lane's own stages by chain for the top's lane rows."""
    lines = [line.split() for line in Path(path).read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        raise OrderError(f"{path} is empty")
    chains = defaultdict(list)
    if lines[0][:3] == ["chain", "position", "instance"]:
        for number, words in enumerate(lines[1:], start=2):
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise OrderError(f"{path}:{number}: cannot read {' '.join(words)!r}")
            name = normalise(words[2])
            if name not in kinds:
                raise OrderError(f"{path}:{number}: {name} is not a flop or latch of the netlist")
            chain = chains[int(words[0])]
            if int(words[1]) != sum(1 for kind, _ in chain if kind == "flop") + 1:
                raise OrderError(f"{path}:{number}: position {words[1]} out of order")
            chain.append((kinds[name], name))
        return dict(chains)

    # A table of lengths follows the last chain.
    current = None
    for number, words in enumerate(lines, start=1):
        if words[0] == "chain":
            if len(words) != 2 or not words[1].isdigit():
                break
            current = chains[int(words[1])]
            continue
        if words[0] == "kind" or current is None and words[0] != "chain":
            continue
        kind = words[0]
        if kind == "port":
            continue
        if kind in ("flop", "latch") and len(words) > 1:
            name = normalise(words[1])
            if kinds.get(name) != kind:
                raise OrderError(f"{path}:{number}: {name} is not a {kind} of the netlist")
            current.append((kind, name))
        elif kind == "lane" and len(words) > 1 and LANE_ROW.match(words[1]):
            lane, bit = LANE_ROW.match(words[1]).groups()
            if lane_orders is None or int(bit) not in lane_orders:
                raise OrderError(f"{path}:{number}: no order is known for {words[1]}")
            current.extend((inner_kind, f"{lane}.{inner}") for inner_kind, inner in lane_orders[int(bit)])
        else:
            raise OrderError(f"{path}:{number}: cannot read {' '.join(words)!r}")
    if not chains:
        raise OrderError(f"{path} lists no chain")
    return dict(chains)


# =============================================================================
# Netlist edits
# =============================================================================

INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class NetlistText:
    """A written netlist whose pin connections can be changed by name."""

    def __init__(self, text):
        self.text = text
        self.spans = {}
        for match in INSTANCE_HEAD.finditer(text):
            if match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            end = text.index(";", match.end())
            self.spans[plain_name(match.group(2))] = (match.start(), end)
        self.changes = {}

    def connection(self, instance, pin):
        start, end = self.spans[instance]
        match = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin), self.text[start:end])
        if not match:
            raise KeyError(f"{instance} has no pin {pin}")
        return match.group(1)

    def connect(self, instance, pin, net, bit=None):
        # An escaped name ends at white space, which must follow it.
        self.changes[(instance, pin, bit)] = net + " " if net.startswith("\\") else net

    def render(self):
        by_instance = defaultdict(list)
        for (instance, pin, bit), net in self.changes.items():
            by_instance[instance].append((pin, bit, net))
        pieces = []
        position = 0
        for instance in sorted(by_instance, key=lambda name: self.spans[name][0]):
            start, end = self.spans[instance]
            statement = self.text[start:end]
            for pin, bit, net in by_instance[instance]:
                pattern = re.compile(r"(\.%s\s*\(\s*)([^()]*?)(\s*\))" % re.escape(pin))
                match = pattern.search(statement)
                if not match:
                    raise KeyError(f"{instance} has no pin {pin}")
                value = net
                if bit is not None:
                    members = [member.strip() for member in match.group(2).strip("{} \n").split(",")]
                    members[len(members) - 1 - bit] = net
                    value = "{" + ", ".join(members) + "}"
                statement = statement[:match.start(2)] + value + statement[match.end(2):]
            pieces.append(self.text[position:start])
            pieces.append(statement)
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)
