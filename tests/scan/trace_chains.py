#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<literal>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_df\w+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            if SIMPLE.match(value[1:]):
                value = value[1:]
        tokens.append((kind, value))
    return tokens


def parse_literal(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["constant " + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.take() == "}":
                    return bits
        if kind == "literal":
            self.take()
            return parse_literal(value)
        if kind == "number":
            self.take()
            return parse_literal("32'd" + value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def parse_declaration(self, module, keyword):
        span = None
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            span = self.parse_range()
        while True:
            name = self.take()
            module.nets.add(name)
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.direction[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            separator = self.take()
            if separator == ";":
                return
            if separator == "=":
                self.skip_statement()
                return

    def parse_module(self, keep_body):
        name = self.take()
        module = Module(name)
        if self.peek()[1] == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token in DIRECTIONS:
                    keyword = token
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    span = self.parse_range() if self.peek()[1] == "[" else None
                    port = self.take()
                    module.direction[port] = keyword
                    if span is not None:
                        module.ranges[port] = span
                    module.ports.append(port)
                elif token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value in ("endmodule", "endprimitive"):
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.parse_declaration(module, value)
            elif value == "assign" and keep_body:
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["constant 0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            elif keep_body and kind == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.parse_instance(module)
            elif value in ("specify", "table", "function", "task", "case"):
                closing = {"specify": "endspecify", "table": "endtable", "function": "endfunction",
                           "task": "endtask", "case": "endcase"}[value]
                while self.take() != closing:
                    pass
            else:
                self.take()

    def parse_instance(self, module):
        cell = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def parse(self, keep_body):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token == "module":
                module = self.parse_module(keep_body)
                modules[module.name] = module
            elif token == "primitive":
                while self.take() != "endprimitive":
                    pass
        return modules


def read_modules(path, keep_body):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    return Parser(tokenize(text)).parse(keep_body)


class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []
        self.driver = {}
        self.loads = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("constant"):
                first, second = second, first
            self.parent[second] = first


def elaborate(modules, library, top):
    design = Design()
    ports = []

    def flat(path, bit, binding):
        if bit.startswith("constant"):
            return bit
        if bit in binding:
            return binding[bit]
        return "/".join(path + (bit,))

    def walk(module, path, binding):
        for left, right in module.assigns:
            design.join(flat(path, left, binding), flat(path, right, binding))
        for cell, name, pins in module.instances:
            child = path + (name,)
            if cell in modules:
                inner = modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    port_bits = inner.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{'/'.join(child)}: pin {pin} has {len(bits)} bits, port has {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = flat(path, bit, binding)
                walk(inner, child, child_binding)
            elif cell in library:
                directions = library[cell]
                connections = {}
                for pin, bits in pins.items():
                    if pin not in directions.direction:
                        raise NetlistError(f"{'/'.join(child)}: cell {cell} has no pin {pin}")
                    port_bits = directions.bits(pin)
                    if len(bits) != len(port_bits):
                        raise NetlistError(f"{'/'.join(child)}: pin {pin} has {len(bits)} bits")
                    for port_bit, bit in zip(port_bits, bits):
                        connections[port_bit] = (flat(path, bit, binding), directions.direction[pin])
                design.cells.append((cell, child, connections))
            else:
                raise NetlistError(f"no module or cell model for {cell} ({'/'.join(child)})")

    top_module = modules[top]
    for port in top_module.ports:
        for bit in top_module.bits(port):
            ports.append((bit, top_module.direction.get(port)))
    walk(top_module, (), {})

    for index, (cell, path, connections) in enumerate(design.cells):
        for pin, (net, direction) in connections.items():
            net = design.find(net)
            connections[pin] = (net, direction)
            if direction == "output":
                design.driver.setdefault(net, []).append((index, pin))
            else:
                design.loads.setdefault(net, []).append((index, pin))
    design.ports = {}
    for bit, direction in ports:
        net = design.find(bit)
        design.ports[bit] = net
        if direction == "input":
            design.driver.setdefault(net, []).append(("port", bit))
        else:
            design.loads.setdefault(net, []).append(("port", bit))
    return design


def reference(path):
    parts = []
    for name in path:
        if name.startswith("\\"):
            parts.append(name + " ")
        else:
            parts.append(name)
    return ".".join(parts)


def net_of(design, index, pin):
    return design.cells[index][2].get(pin, (None, None))[0]


def describe_drivers(design, net):
    drivers = list(design.driver.get(net, []))
    if net.startswith("constant"):
        drivers.append(("constant", net))
    return drivers


def driver_name(design, item):
    if item[0] in ("port", "constant"):
        return f"{item[0]} {item[1]}"
    index, pin = item
    cell, path, _ = design.cells[index]
    return f"{'/'.join(path)}.{pin} ({cell})"


def scan_successors(design, net, parity, faults):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = describe_drivers(design, net)
        if len(drivers) != 1:
            names = ", ".join(driver_name(design, item) for item in drivers) or "none"
            faults.append(f"net {net} on the chain has {len(drivers)} drivers: {names}")
        for item in design.loads.get(net, []):
            if item[0] == "port":
                if item[1].startswith("scan_out["):
                    found.append(("port", item[1], parity))
                continue
            index, pin = item
            cell = design.cells[index][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", index, parity))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", index, parity))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((net_of(design, index, "X"), parity))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((net_of(design, index, "Y"), parity ^ 1))
    return found


def enable_source(design, net, cache):
    if net in cache:
        return cache[net]
    parity = 0
    visited = []
    result = None
    while result is None:
        visited.append(net)
        drivers = describe_drivers(design, net)
        if len(drivers) != 1:
            result = f"{len(drivers)} drivers"
        elif drivers[0][0] == "port":
            result = drivers[0][1] if parity == 0 else "~" + drivers[0][1]
        elif drivers[0][0] == "constant":
            result = drivers[0][1]
        else:
            index, pin = drivers[0]
            cell = design.cells[index][0]
            if BUFFER.match(cell):
                net = net_of(design, index, "A")
            elif INVERTER.match(cell):
                net = net_of(design, index, "A")
                parity ^= 1
            else:
                result = f"{'/'.join(design.cells[index][1])}.{pin} ({cell})"
        if len(visited) > 1000:
            result = "a buffer loop"
    for item in visited:
        cache[item] = result
    return result


def gate_enable_flop(design, gate):
    net = net_of(design, gate, "GATE")
    parity = 0
    for _ in range(100):
        drivers = describe_drivers(design, net)
        if len(drivers) != 1 or drivers[0][0] in ("port", "constant"):
            return None
        index, pin = drivers[0]
        cell = design.cells[index][0]
        if BUFFER.match(cell):
            net = net_of(design, index, "A")
        elif INVERTER.match(cell):
            net = net_of(design, index, "A")
            parity ^= 1
        elif SCAN_FLOP.match(cell) and pin == "Q":
            return index, parity
        else:
            return None
    return None


def find_loops(design, unchained):
    # Flops outside every chain are followed from Q to the next SCD; a walk that comes back to
    # itself is a closed scan loop.
    loose = set(unchained)
    finished = set()
    loops = []
    for start in unchained:
        if start in finished:
            continue
        walk = []
        place = {}
        index = start
        while index is not None and index in loose and index not in finished and index not in place:
            place[index] = len(walk)
            walk.append(index)
            successors = scan_successors(design, net_of(design, index, "Q"), 0, [])
            flops = [item for kind, item, _ in successors if kind == "flop"]
            index = flops[0] if len(flops) == 1 else None
        if index is not None and index in place:
            loops.append(walk[place[index]:])
        finished.update(walk)
    return loops


def trace(design, chain_count):
    chains = []
    failures = []
    owner = {}
    enable_cache = {}
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        record = {"chain": chain, "flops": [], "latches": [], "segments": [], "end": None, "faults": []}
        chains.append(record)
        if port not in design.ports:
            record["faults"].append(f"no port {port}")
            continue
        net = design.ports[port]
        parity_in = 0
        while True:
            successors = scan_successors(design, net, 0, record["faults"])
            if len(successors) == 0:
                record["faults"].append(f"broken after {len(record['flops'])} flops: net {net} reaches no scan input or scan_out")
                break
            if len(successors) > 1:
                names = []
                for kind, item, _ in successors:
                    names.append(item if kind == "port" else "/".join(design.cells[item][1]))
                record["faults"].append(f"net {net} forks to {len(successors)} scan loads: {', '.join(names[:6])}")
                break
            kind, item, parity = successors[0]
            if kind == "port":
                record["segments"].append(parity)
                record["end"] = item
                if item != f"scan_out[{chain}]":
                    record["faults"].append(f"ends at {item}, not at scan_out[{chain}]")
                break
            if kind == "latch":
                index = item
                if index in owner:
                    record["faults"].append(f"loop: latch {'/'.join(design.cells[index][1])} seen before")
                    break
                owner[index] = chain
                record["latches"].append(index)
                parity_in ^= parity
                net = net_of(design, index, "Q")
                continue
            index = item
            if index in owner:
                where = "this chain" if owner[index] == chain else f"chain {owner[index]}"
                record["faults"].append(f"loop: flop {'/'.join(design.cells[index][1])} already in {where}")
                break
            owner[index] = chain
            record["segments"].append(parity ^ parity_in)
            parity_in = 0
            record["flops"].append(index)
            source = enable_source(design, net_of(design, index, "SCE"), enable_cache)
            if source != "scan_en":
                record["faults"].append(f"flop {'/'.join(design.cells[index][1])} has SCE from {source}")
            net = net_of(design, index, "Q")
            if net is None:
                record["faults"].append(f"flop {'/'.join(design.cells[index][1])} has no Q connection")
                break
        if record["faults"]:
            failures.append(chain)
    unchained = [index for index, (cell, _, _) in enumerate(design.cells)
                 if SCAN_FLOP.match(cell) and index not in owner]
    loops = find_loops(design, unchained)
    plain = [index for index, (cell, _, _) in enumerate(design.cells) if FLOP.match(cell)]
    return chains, failures, unchained, plain, loops


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the block's netlists.")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of cells, for pin directions")
    parser.add_argument("--macro", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--gate", default="u_clock_reset.u_axi_gate", help="name of the AXI clock gate")
    parser.add_argument("--json", help="chain table written for the testbench")
    parser.add_argument("--include", help="testbench include written from the chain table")
    arguments = parser.parse_args()

    try:
        library = {}
        for path in arguments.cells + arguments.macro:
            library.update(read_modules(path, keep_body=False))
        modules = read_modules(arguments.top, keep_body=True)
        tile = read_modules(arguments.tile, keep_body=True)
        if "dpp_tile" not in tile:
            raise NetlistError(f"{arguments.tile} holds no module dpp_tile")
        if "dpp_top" not in modules:
            raise NetlistError(f"{arguments.top} holds no module dpp_top")
        modules["dpp_tile"] = tile["dpp_tile"]
        design = elaborate(modules, library, "dpp_top")
    except NetlistError as error:
        print(f"trace: {error}")
        print("SCAN TRACE FAIL: netlists not read")
        return 1

    # An instance and a net of one name share a Verilog scope, which simulators reject.
    clashes = []
    for name in ("dpp_top", "dpp_tile"):
        shared = sorted({instance[1] for instance in modules[name].instances} & modules[name].nets)
        clashes.extend(f"{name}: {item}" for item in shared)
    if clashes:
        print(f"trace: {len(clashes)} instances share their name with a net, for example {', '.join(clashes[:5])}")

    chains, failures, unchained, plain, loops = trace(design, arguments.chains)
    print(f"cells {len(design.cells)}, scan flops {sum(1 for cell in design.cells if SCAN_FLOP.match(cell[0]))}, "
          f"other flops {len(plain)}")
    print("chain  length  latches  inversions  end")
    for record in chains:
        inversions = sum(record["segments"])
        print(f"{record['chain']:5d}  {len(record['flops']):6d}  {len(record['latches']):7d}  {inversions:10d}  {record['end']}")
        for fault in record["faults"][:10]:
            print(f"  chain {record['chain']}: {fault}")
        if len(record["faults"]) > 10:
            print(f"  chain {record['chain']}: {len(record['faults']) - 10} more faults")
    if unchained:
        print(f"scan flops in no chain: {len(unchained)}, for example "
              + ", ".join("/".join(design.cells[index][1]) for index in unchained[:5]))
    for loop in loops:
        print(f"scan loop of {len(loop)} flops outside every chain, through "
              + ", ".join("/".join(design.cells[index][1]) for index in loop[:3]))
    for index in plain:
        print(f"non-scan flop: {'/'.join(design.cells[index][1])} ({design.cells[index][0]})")

    gates = [index for index, (cell, path, _) in enumerate(design.cells)
             if cell == "sg13g2_slgcp_1" and arguments.gate in "/".join(path)]
    if len(gates) != 1:
        print(f"trace: {len(gates)} clock gates match {arguments.gate}, expected one")
        failures.append("gate")

    enable_flop = None
    if len(gates) == 1:
        enable_flop = gate_enable_flop(design, gates[0])
        if enable_flop is None:
            print("trace: the AXI clock gate's GATE pin is not driven by a scan flop through buffers")
        else:
            print(f"AXI clock gate {'/'.join(design.cells[gates[0]][1])}, "
                  f"enable from {'/'.join(design.cells[enable_flop[0]][1])}"
                  + (" inverted" if enable_flop[1] else ""))

    if arguments.json or arguments.include:
        table = {"chains": [], "gate": None, "enable": None}
        if len(gates) == 1:
            table["gate"] = reference(design.cells[gates[0]][1])
        if enable_flop is not None:
            for record in chains:
                if enable_flop[0] in record["flops"]:
                    table["enable"] = [record["chain"], record["flops"].index(enable_flop[0]), enable_flop[1]]
        for record in chains:
            table["chains"].append({
                "chain": record["chain"],
                "flops": [reference(design.cells[index][1]) for index in record["flops"]],
                "names": ["/".join(design.cells[index][1]) for index in record["flops"]],
                "segments": record["segments"],
            })
        if arguments.json:
            with open(arguments.json, "w") as handle:
                json.dump(table, handle)
        if arguments.include:
            write_include(arguments.include, table)

    if failures or unchained or clashes:
        count = len([item for item in failures if item != "gate"])
        print(f"SCAN TRACE FAIL: faulty chains {count} of {arguments.chains}, scan flops outside every chain "
              f"{len(unchained)}, closed scan loops {len(loops)}"
              + (", AXI clock gate not found" if "gate" in failures else "")
              + (f", instance and net names shared {len(clashes)}" if clashes else ""))
        return 1
    lengths = ", ".join(str(len(record["flops"])) for record in chains)
    print(f"SCAN TRACE PASS: {arguments.chains} chains, lengths {lengths}")
    return 0


def write_include(path, table):
    chains = table["chains"]
    count = len(chains)
    lengths = [len(chain["flops"]) for chain in chains]
    total = sum(lengths)
    base = [sum(lengths[:chain]) for chain in range(count)]

    # Flop k of a chain holds the bit shifted in XOR the inversions before its SCD, and reaches
    # scan_out XOR the inversions after its Q.
    parity_in = []
    parity_out = []
    total_parity = []
    for chain in chains:
        segments = chain["segments"] + [0] * (len(chain["flops"]) + 1 - len(chain["segments"]))
        running = 0
        for position in range(len(chain["flops"])):
            running ^= segments[position]
            parity_in.append(running)
        for position in range(len(chain["flops"])):
            parity_out.append(sum(segments[position + 1:]) & 1)
        total_parity.append(sum(segments) & 1)
    enable = table["enable"] or [-1, -1, 0]

    lines = []
    lines.append("// PARAMETERS")
    lines.append(f"localparam int CHAIN_COUNT = {count};")
    lines.append(f"localparam int FLOP_COUNT = {max(total, 1)};")
    lines.append(f"localparam int MAX_LENGTH = {max(lengths) if lengths else 0};")
    lines.append("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("localparam int CHAIN_BASE [CHAIN_COUNT] = '{" + ", ".join(map(str, base)) + "};")
    lines.append("localparam bit CHAIN_PARITY [CHAIN_COUNT] = '{" + ", ".join(map(str, total_parity)) + "};")
    lines.append(f"localparam int ENABLE_CHAIN = {enable[0]};")
    lines.append(f"localparam int ENABLE_POSITION = {enable[1]};")
    lines.append(f"localparam bit ENABLE_PARITY = {enable[2]};")
    lines.append("")
    lines.append("bit parity_in [FLOP_COUNT];")
    lines.append("bit parity_out [FLOP_COUNT];")
    lines.append("logic captured [FLOP_COUNT];")
    lines.append("logic state [FLOP_COUNT];")
    lines.append("logic clock_level [FLOP_COUNT];")
    lines.append("")
    lines.append("initial begin")
    for index in range(total):
        if parity_in[index]:
            lines.append(f"  parity_in[{index}] = 1'b1;")
        if parity_out[index]:
            lines.append(f"  parity_out[{index}] = 1'b1;")
    lines.append("end")
    lines.append("")

    flops = [flop for chain in chains for flop in chain["flops"]]
    names = [name for chain in chains for name in chain["names"]]
    lines.append("// HIERARCHICAL SAMPLES")
    for task, pin, target in (("sample_data", "D", "captured"), ("sample_state", "Q", "state"),
                              ("sample_clock", "CLK", "clock_level")):
        lines.append(f"task automatic {task}();")
        for index, flop in enumerate(flops):
            lines.append(f"  {target}[{index}] = dut.{flop}.{pin};")
        lines.append("endtask")
        lines.append("")
    gate = "dut." + (table["gate"] or "missing_gate")
    lines.append("// AXI CLOCK GATE")
    lines.append(f"wire axi_gate_clock = {gate}.CLK;")
    lines.append(f"wire axi_gate_output = {gate}.GCLK;")
    lines.append("")
    lines.append("task automatic force_gate_output(input bit value);")
    lines.append(f"  force {gate}.GCLK = value;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_gate_output();")
    lines.append(f"  release {gate}.GCLK;")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(path.rsplit("/", 1)[0] + "/chains.txt" if "/" in path else "chains.txt", "w") as handle:
        handle.write("index chain position flop\n")
        index = 0
        for chain in chains:
            for position, name in enumerate(chain["names"]):
                handle.write(f"{index} {chain['chain']} {position} {name}\n")
                index += 1


if __name__ == "__main__":
    sys.exit(main())
