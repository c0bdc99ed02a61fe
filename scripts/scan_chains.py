#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(2)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # name: direction, msb, lsb
        self.ranges = {}
        self.cells = {}                 # name: master, {pin: net or list of bits}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_sets = {}

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        if direction not in self.port_sets:
            self.port_sets[direction] = {bit for name, (kind, _, _) in self.ports.items()
                                         if kind == direction for bit in self.bits(name)}
        return self.port_sets[direction]


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        self.tokens = (match for match in TOKEN.finditer(self.text) if not match.group().startswith(("//", "/*", "(*")))

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def statements(self):
        statement = []
        for match in self.tokens:
            if not statement and match.group() == "endmodule":
                yield [match]
                continue
            statement.append(match)
            if match.group() == ";":
                yield statement
                statement = []
        if statement:
            raise NetlistError(f"{self.where(statement[0].start())}: statement without its semicolon")

    def modules(self):
        modules = {}
        module = None
        for statement in self.statements():
            words = Statement(self, statement)
            keyword = words.peek()
            if keyword == "module":
                if module:
                    words.error("module inside a module")
                words.take()
                module = Module(words.name())
            elif module is None:
                words.error(f"'{keyword}' outside a module")
            elif keyword == "endmodule":
                modules[module.name] = module
                module = None
            elif keyword in DECLARATIONS:
                words.declaration(module)
            elif keyword == "assign":
                words.assignment(module)
            else:
                words.instance(module)
        if module:
            raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
        return modules


class Statement:
    def __init__(self, reader, tokens):
        self.reader = reader
        self.tokens = tokens
        self.index = 0

    def error(self, message):
        token = self.tokens[min(self.index, len(self.tokens) - 1)]
        raise NetlistError(f"{self.reader.where(token.start())}: {message}")

    def peek(self):
        return self.tokens[self.index].group() if self.index < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            self.error(f"expected '{expected}', found '{word}'" if expected else "statement ends early")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word):
            self.error(f"expected a name, found '{word}'")
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.error(f"expected a number, found '{word}'")
        return int(word)

    def declaration(self, module):
        kind = self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if self.take() == ";":
                return
            self.index -= 1
            self.take(",")

    def expression(self, module):
        """The bits of one connection, most significant first."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
                self.index -= 1
                self.take(",")
        if word is not None and word.isdigit() and self.index + 1 < len(self.tokens) \
                and self.tokens[self.index + 1].group() == "{":
            count = self.number()
            self.take("{")
            bits = self.expression(module)
            self.take("}")
            return bits * count
        if word is not None and "'" in word:
            self.take()
            return constant_bits(word) or self.error(f"cannot read the constant '{word}'")
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take()
        msb = lsb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def assignment(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            self.error(f"assignment of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            module.cells[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.error(f"parameters of {master} are not read")
        name = self.name()
        if name in module.cells:
            self.error(f"instance {name} given twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"connection by position in {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if bits:
                pins[pin] = bits
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if self.peek() is not None:
            self.error("text after the end of an instance")
        module.cells[name] = (master, pins)


def constant_bits(word):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$", word)
    if not match:
        return None
    size, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(size) if size else max(value.bit_length(), 1)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_modules(paths):
    modules = {}
    for path in paths:
        for name, module in Reader(path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def connect(module, modules):
    """Name every pin bit and sort the nets' pins into drivers and loads."""
    for name, (master, pins) in list(module.cells.items()):
        definition = modules.get(master)
        connections = {}
        for pin, bits in pins.items():
            if definition is None:
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    connections.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
                continue
            if pin not in definition.ports:
                raise NetlistError(f"{module.name}: {master} has no port {pin} for {name}")
            names = definition.bits(pin)
            if len(names) != len(bits):
                raise NetlistError(f"{module.name}: port {pin} of {name} has {len(names)} bits but gets {len(bits)}")
            connections.update(zip(names, bits))
        module.cells[name] = (master, connections)

        outputs = definition.port_bits("output") if definition else OUTPUT_PINS
        for pin, net in connections.items():
            if pin in outputs:
                if net in module.drivers:
                    raise NetlistError(f"{module.name}: net {net} has two drivers, {module.drivers[net][0]} and {name}")
                module.drivers[net] = (name, pin)
            else:
                module.loads[net].append((name, pin))


# TRACING
class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inversions = 0
        self.clocks = Counter()
        self.route = []                 # partition instance and chain, in order
        self.flops = []
        self.end = None
        self.fault = None


def is_repeater(master):
    return master == "assign" or re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def is_flop(master):
    return master.startswith("SDF")


def scan_pin(pin, port):
    match = re.match(rf"^{port}\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def scan_targets(module, net, outputs, partitions):
    """Every scan input or scan output that a net reaches through repeaters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, inversions))
        for name, pin in module.loads.get(net, ()):
            master, connections = module.cells[name]
            if pin == "SI" and is_flop(master):
                found.append(("flop", name, inversions))
            elif master in partitions and scan_pin(pin, "scan_in") is not None:
                found.append(("partition", (name, scan_pin(pin, "scan_in")), inversions))
            elif pin == "A" and is_repeater(master) and "Y" in connections:
                pending.append((connections["Y"], inversions + is_inverter(master)))
    return found


def clock_root(module, net, cache):
    """The input port behind a clock net, through buffers, inverters and clock gates."""
    start = net
    if start in cache:
        return cache[start]
    inputs = module.port_bits("input")
    inversions = 0
    root = "?"
    for _ in range(256):
        if net in inputs:
            root = net + " inverted" * (inversions % 2)
            break
        if net not in module.drivers:
            break
        name, pin = module.drivers[net]
        master, connections = module.cells[name]
        if pin == "Y" and is_repeater(master):
            inversions += is_inverter(master)
            net = connections.get("A")
        elif pin == "GCLK":
            net = connections.get("CLK")
        else:
            break
    cache[start] = root
    return root


def trace(module, chains, partitions):
    outputs = {f"scan_out[{chain}]" for chain in range(chains)}
    flops = [name for name, (master, _) in module.cells.items() if is_flop(master)]
    limit = len(flops) + len(module.cells)
    cache = {}
    result = []
    for number in range(chains):
        chain = Chain(number)
        net = f"scan_in[{number}]"
        while chain.fault is None and chain.end is None:
            targets = scan_targets(module, net, outputs, partitions)
            if not targets:
                chain.fault = f"ends at net {net}, which reaches no scan input or scan output"
                break
            if len(targets) > 1:
                names = ", ".join(str(item) for _, item, _ in targets[:4])
                chain.fault = f"branches at net {net} to {len(targets)} scan inputs or outputs ({names})"
                break
            kind, item, inversions = targets[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = item
            elif kind == "flop":
                chain.flops.append(item)
                chain.length += 1
                chain.inversions += 1
                connections = module.cells[item][1]
                chain.clocks[clock_root(module, connections.get("CLK"), cache)] += 1
                net = connections.get("QN")
            else:
                name, inner = item
                master, connections = module.cells[name]
                inside = partitions[master][inner]
                chain.route.append(item)
                chain.length += inside.length
                chain.inversions += inside.inversions
                for clock, count in inside.clocks.items():
                    pin, _, inverted = clock.partition(" ")
                    outer = clock_root(module, connections.get(pin), cache) if pin in connections else "?"
                    if outer != "?" and inverted:
                        outer = outer.replace(" inverted", "") if outer.endswith(" inverted") else outer + " inverted"
                    chain.clocks[outer] += count
                net = connections.get(f"scan_out[{inner}]")
            if net is None and chain.end is None:
                chain.fault = f"stops at {item}, whose scan output is not connected"
            if len(chain.flops) + len(chain.route) > limit:
                chain.fault = "runs in a loop"
        if chain.fault is None and chain.end != f"scan_out[{number}]":
            chain.fault = f"reaches {chain.end} instead of scan_out[{number}]"
        result.append(chain)
    return result, flops


def chain_faults(module, chains, flops, partitions, ring_chains):
    faults = []
    for chain in chains:
        where = f"chain {chain.number}"
        if chain.fault:
            faults.append(f"{where} does not reach scan_out[{chain.number}] after {chain.length} flops: {chain.fault}")
        if chain.fault is None and chain.length == 0:
            faults.append(f"{where} holds no flops")
        if "?" in chain.clocks:
            faults.append(f"{where} has {chain.clocks['?']} flops whose clock comes from no input port")
        if len(chain.clocks) > 1:
            counts = ", ".join(f"{count} on {clock}" for clock, count in chain.clocks.most_common())
            faults.append(f"{where} mixes clocks: {counts}")
        if ring_chains is not None and chain.clocks:
            expected = "ring_clk" if chain.number in ring_chains else "clk"
            clock = chain.clocks.most_common(1)[0][0]
            if clock != expected:
                faults.append(f"{where} runs on {clock}, but the constraints put it on {expected}")

    stitched = Counter(flop for chain in chains for flop in chain.flops)
    twice = [flop for flop, count in stitched.items() if count > 1]
    if twice:
        faults.append(f"{len(twice)} flops sit on more than one chain, {twice[0]} among them")
    if len(stitched) != len(flops):
        faults.append(f"chains hold {len(stitched)} of {len(flops)} scan flops of {module.name}")

    # Chain k of partition p is chain 9p+k of the top, and the top's own chains follow.
    instances = sorted((name for name, (master, _) in module.cells.items() if master in partitions),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    expected = [(name, inner) for name in instances for inner in range(len(partitions[module.cells[name][0]]))]
    if len(expected) > len(chains):
        faults.append(f"{len(instances)} partitions have {len(expected)} chains, more than the {len(chains)} of {module.name}")
    for chain in chains:
        route = [expected[chain.number]] if chain.number < len(expected) else []
        if chain.fault is None and chain.route != route:
            passes = " and ".join(f"{name} chain {inner}" for name, inner in chain.route) or "no partition"
            wanted = " and ".join(f"{name} chain {inner}" for name, inner in route) or "no partition"
            faults.append(f"chain {chain.number} runs through {passes}, not {wanted}")
    return faults


def ring_chains_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^set ring_chains \{([\d\s]*)\}", text, re.M)
    if not match or not match.group(1).split():
        fail(f"{path} has no list of ring_clk chains (set ring_chains)")
    return {int(number) for number in match.group(1).split()}


def describe(chain):
    clock = "/".join(sorted(chain.clocks)) or "no clock"
    text = f"chain {chain.number}: {chain.length} flops on {clock}, {'inverting' if chain.inversions % 2 else 'not inverting'}"
    if chain.route:
        text += " through " + " and ".join(f"{name} chain {inner}" for name, inner in chain.route)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ipp_port")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist that defines a partition instantiated by the top")
    parser.add_argument("--sdc", help="constraints whose ring_chains list the chains on ring_clk")
    parser.add_argument("--plusargs", help="file for the testbench's +chainN_length and +chainN_invert")
    args = parser.parse_args()

    ring_chains = ring_chains_of(args.sdc) if args.sdc else None
    try:
        modules = read_modules([args.netlist] + args.partition)
        if args.top not in modules:
            fail(f"{args.netlist} has no module {args.top}")
        top = modules[args.top]
        used = {master for master, _ in top.cells.values() if master in modules}
        for name, (master, pins) in top.cells.items():
            if master not in modules and "scan_in" in pins:
                fail(f"{name} is an instance of {master}, whose netlist is not given (--partition)")
        unused = set(modules) - used - {args.top}
        if unused:
            fail(f"{args.top} instantiates no {', '.join(sorted(unused))}")
        for name in used:
            connect(modules[name], modules)
        connect(top, modules)
    except NetlistError as error:
        fail(error)

    # Partitions first, each traced once for all its instances
    partitions = {}
    faults = []
    for name in sorted(used):
        module = modules[name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            fail(f"partition {name} has no scan_in or scan_out port")
        count = len(module.bits("scan_in"))
        chains, flops = trace(module, count, {})
        faults += [f"{name}: {fault}" for fault in chain_faults(module, chains, flops, {}, None)]
        for chain in chains:
            print(f"scan_chains: {name} {describe(chain)}")
        partitions[name] = chains

    chains, flops = trace(top, args.chains, partitions)
    if not flops and not partitions:
        fail(f"{args.netlist} holds no scan flops, so its chains are not stitched")
    faults += chain_faults(top, chains, flops, partitions, ring_chains)
    for chain in chains:
        print(f"scan_chains: {describe(chain)}")
    total = sum(chain.length for chain in chains)
    print(f"scan_chains: {len(chains)} chains of {args.top}, {total} flops")

    for message in faults:
        print(f"scan_chains: FAIL {message}")
    if faults:
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain in chains:
                out.write(f"+chain{chain.number}_length={chain.length} +chain{chain.number}_invert={chain.inversions % 2}\n")


if __name__ == "__main__":
    main()
