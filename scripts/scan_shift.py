#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["core_clk", "fab_clk"]
RESETS = ["core_rst_n", "fab_rst_n"]
HELD_HIGH = ["scan_en", "scan_mode"]
MARGIN = 64        # cycles past the longest expected chain
PATTERN_BITS = 160

# Flop and latch outputs switch 10 ps after the clock. Every other cell is
# left at zero delay, so without it a flop behind a deeper clock tree would
# take the new value of the flop before it.
FLOP_DELAY = "0.01"


class NetlistError(Exception):
    pass


# CELL MODELS
def read_models(kit, flavours, out):
    folder = Path(kit) / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    for path in sources:
        if not path.is_file():
            raise NetlistError(f"no cell models at {path}")
    if len(sources) < 6:
        raise NetlistError(f"expected five RVT model files in {folder}, found {len(sources) - 1}")

    primitives = {}
    modules = []
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.M | re.S)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)

    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    directions = {}
    delayed = 0
    for module in modules:
        name = re.match(r"module\s+(\w+)_ASAP7_75t_R", module).group(1)
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", module, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            module, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({FLOP_DELAY}) (\2,", module, flags=re.M)
            if count != 1:
                raise NetlistError(f"no single output buffer in the model of {name}")
            delayed += 1
        for flavour in flavours:
            directions[f"{name}_ASAP7_75t_{flavour}"] = pins
            lines += ["`celldefine", re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module), "`endcelldefine"]
    if delayed < 20:
        raise NetlistError(f"only {delayed} sequential cells found in the kit's models")
    Path(out).write_text("\n".join(lines) + "\n")
    return directions


def read_macro_model(path):
    text = Path(path).read_text()
    name = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not name:
        raise NetlistError(f"no module in {path}")
    pins = {}
    for kind, names in re.findall(r"^\s*(input|output|inout)\b(?:\s+reg|\s+wire)?\s*(?:\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for pin in names.split(","):
            pins[pin.strip()] = kind
    return name.group(1), pins


# NETLIST READER
TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|//[^\n]*|/\*.*?\*/|([()\[\]{}.,;:=#])|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, sized, number, name, mark, other = match.groups()
        if escaped is not None:
            yield ("id", escaped, match.start())
        elif sized is not None:
            yield ("const", sized, match.start())
        elif number is not None:
            yield ("num", number, match.start())
        elif name is not None:
            yield ("id", name, match.start())
        elif mark is not None:
            yield ("mark", mark, match.start())
        elif other is not None:
            yield ("other", other, match.start())
    yield ("end", "end of file", len(text))


class Reader:
    def __init__(self, text, path):
        self.text = text
        self.stream = tokens(text)
        self.path = path
        self.current = next(self.stream)

    def fail(self, message):
        line = self.text.count("\n", 0, self.current[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def take(self, kind=None, value=None):
        token = self.current
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.current = next(self.stream)
        return token[1]

    def peek(self, value):
        return self.current[1] == value and self.current[0] in ("mark", "id")


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        return [("'x", None)] * width
    value = int(digits, base)
    return [(f"'{(value >> bit) & 1}", None) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}
        self.instances = []  # (cell, name, {pin: [bits]})
        self.assigns = []

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [(name, None)]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def read_range(reader):
    reader.take("mark", "[")
    msb = int(reader.take("num"))
    lsb = msb
    if reader.peek(":"):
        reader.take()
        lsb = int(reader.take("num"))
    reader.take("mark", "]")
    return msb, lsb


def read_expression(reader, module):
    kind, value, _ = reader.current
    if kind == "const":
        reader.take()
        return constant_bits(value)
    if kind == "id":
        reader.take()
        if reader.peek("["):
            msb, lsb = read_range(reader)
            return module.bits(value, msb, lsb)
        return module.bits(value)
    if value == "{":
        reader.take()
        if reader.current[0] == "num":
            count = int(reader.take())
            inner = read_expression(reader, module)
            reader.take("mark", "}")
            return inner * count
        bits = read_expression(reader, module)
        while reader.peek(","):
            reader.take()
            bits += read_expression(reader, module)
        reader.take("mark", "}")
        return bits
    reader.fail(f"cannot read a connection at '{value}'")


def read_netlist(path, modules):
    text = Path(path).read_text()
    reader = Reader(text, path)
    while reader.current[0] != "end":
        reader.take("id", "module")
        module = Module(reader.take("id"))
        reader.take("mark", "(")
        while not reader.peek(")"):
            module.port_order.append(reader.take("id"))
            if reader.peek(","):
                reader.take()
        reader.take("mark", ")")
        reader.take("mark", ";")

        while not reader.peek("endmodule"):
            word = reader.take("id")
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                span = read_range(reader) if reader.peek("[") else None
                while True:
                    name = reader.take("id")
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, *(span or (None, None)))
                    if not reader.peek(","):
                        break
                    reader.take()
                reader.take("mark", ";")
            elif word == "assign":
                left = read_expression(reader, module)
                reader.take("mark", "=")
                right = read_expression(reader, module)
                reader.take("mark", ";")
                if len(left) != len(right):
                    reader.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                if reader.peek("#"):
                    reader.fail(f"parameters on an instance of {word} are not read")
                name = reader.take("id")
                reader.take("mark", "(")
                pins = {}
                while not reader.peek(")"):
                    reader.take("mark", ".")
                    pin = reader.take("id")
                    reader.take("mark", "(")
                    pins[pin] = [] if reader.peek(")") else read_expression(reader, module)
                    reader.take("mark", ")")
                    if reader.peek(","):
                        reader.take()
                reader.take("mark", ")")
                reader.take("mark", ";")
                module.instances.append((word, name, pins))
        reader.take("id", "endmodule")
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            raise NetlistError(f"{path}: ports without direction in {module.name}: {' '.join(missing[:5])}")
        modules[module.name] = module
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, directions, ranges):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        self.driver = {}
        self.outputs = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell not in directions:
                raise NetlistError(f"{module.name}: no model for {cell} ({name})")
            kinds = directions[cell]
            outputs = {}
            for pin, bits in pins.items():
                if pin not in kinds:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                msb, lsb = ranges.get(cell, {}).get(pin, (len(bits) - 1, 0))
                step = -1 if msb >= lsb else 1
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    pin_bit = (pin, msb + step * position)
                    if kinds[pin] == "output":
                        self.driver[net] = (index, pin_bit)
                        outputs[pin_bit] = net
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.outputs[index] = outputs
        self.port_of = {}
        for port, (kind, msb, lsb) in module.ports.items():
            for bit in module.bits(port):
                self.port_of[self.find(bit)] = (kind, bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def output_net(self, index, pin, position=0):
        return self.outputs[index].get((pin, position))

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]


def is_repeater(cell):
    return re.match(r"(BUF|HB|INV)", cell) is not None


def is_scan_flop(graph, index, directions):
    return "SI" in directions.get(graph.cell(index), {})


# CLOCK OF A PIN
# Traced back through buffers, inverters and clock gates to a port.
def clock_port(graph, net):
    for _ in range(64):
        port = graph.port_of.get(net)
        if port and port[0] == "input":
            return port[1][0]
        if net not in graph.driver:
            return None
        index, _ = graph.driver[net]
        pins = graph.module.instances[index][2]
        source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
        if source is None or not pins[source]:
            return None
        net = graph.find(pins[source][0])
    return None


# CHAIN TRACE
# Every scan flop counts one and inverts, as QN feeds the next SI. A macro's
# chain counts as its own trace gives it.
def next_steps(graph, net, macro_chains, directions, seen):
    found = []
    for index, (pin, position) in graph.loads.get(net, []):
        cell = graph.cell(index)
        if pin == "SI" and is_scan_flop(graph, index, directions):
            found.append(("flop", index, 0, False))
        elif pin == "scan_in" and cell in macro_chains:
            found.append(("macro", index, position, False))
        elif is_repeater(cell) and pin == "A" and index not in seen:
            seen.add(index)
            out = graph.output_net(index, "Y")
            if out is None:
                continue
            for kind, item, position, inverted in next_steps(graph, out, macro_chains, directions, seen):
                found.append((kind, item, position, inverted ^ cell.startswith("INV")))
    port = graph.port_of.get(net)
    if port and port[0] == "output" and port[1][0] == "scan_out":
        found.append(("port", port[1][1], 0, False))
    return found


def trace_chain(graph, chain, macro_chains, directions, passed):
    net = graph.find(("scan_in", chain))
    length = 0
    inverted = False
    clocks = set()
    flops = 0
    segments = []
    while True:
        steps = next_steps(graph, net, macro_chains, directions, set())
        if len(steps) != 1:
            where = "ends" if not steps else "forks"
            raise NetlistError(f"chain {chain} {where} after {length} flops at net {format_bit(net)}")
        kind, index, position, through_inverter = steps[0]
        inverted ^= through_inverter
        if kind == "port":
            if index != chain:
                raise NetlistError(f"chain {chain} ends at scan_out[{index}]")
            break
        if kind == "flop":
            name = graph.name(index)
            if name in passed:
                raise NetlistError(f"chain {chain} passes {name} twice")
            passed.add(name)
            pins = graph.module.instances[index][2]
            clocks.add(clock_port(graph, graph.find(pins["CLK"][0])) if pins.get("CLK") else None)
            output = "QN" if graph.output_net(index, "QN") is not None else "Q"
            inverted ^= output == "QN"
            length += 1
            flops += 1
            net = graph.output_net(index, output)
            if net is None:
                raise NetlistError(f"chain {chain} stops at {name}, whose output is open")
            continue
        cell = graph.cell(index)
        macro = macro_chains[cell].get(position)
        if macro is None:
            raise NetlistError(f"chain {chain} enters {graph.name(index)} at a chain that failed its own trace")
        segments.append(f"{graph.name(index)} chain {position}")
        length += macro["length"]
        inverted ^= macro["inverted"]
        pins = graph.module.instances[index][2]
        clocks.add(clock_port(graph, graph.find(pins[macro["clock"]][0])) if pins.get(macro["clock"]) else None)
        net = graph.output_net(index, "scan_out", position)
        if net is None:
            raise NetlistError(f"chain {chain} stops at {graph.name(index)}: scan_out[{position}] is open")
    if len(clocks) != 1 or not clocks <= set(CLOCKS):
        raise NetlistError(f"chain {chain} has flops on clocks {', '.join(sorted(str(c) for c in clocks))}")
    return {"length": length, "inverted": inverted, "clock": clocks.pop(), "flops": flops, "segments": segments}


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace_level(module, directions, ranges, macro_chains):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    graph = Graph(module, directions, ranges)
    count = len(module.bits("scan_in"))
    if count != len(module.bits("scan_out")):
        raise NetlistError(f"{module.name}: scan_in and scan_out differ in width")
    passed = set()
    chains = {}
    problems = {}
    for chain in range(count):
        try:
            chains[chain] = trace_chain(graph, chain, macro_chains, directions, passed)
        except NetlistError as error:
            problems[chain] = str(error)
    total = sum(1 for index in range(len(module.instances)) if is_scan_flop(graph, index, directions))
    return chains, problems, len(passed), total


# BENCH SETUP
def write_setup(out, module, chains, count):
    lines = [f"localparam int CHAINS = {count};"]
    cycles = {}
    for clock in CLOCKS:
        lengths = [chains[c]["length"] for c in chains if chains[c]["clock"] == clock]
        if clock in module.ports:
            cycles[clock] = (max(lengths) if lengths else 0) + MARGIN + PATTERN_BITS
        else:
            cycles[clock] = 0
    lines.append(f"localparam int PATTERN_BITS = {PATTERN_BITS};")
    lines.append(f"localparam int CORE_CYCLES = {cycles['core_clk']};")
    lines.append(f"localparam int FAB_CYCLES = {cycles['fab_clk']};")

    # A chain whose trace failed is still shifted, on core_clk, to show
    # where its pattern comes out; it fails on the missing expectation.
    expected = [chains[c]["length"] if c in chains else -1 for c in range(count)]
    inverted = [int(chains[c]["inverted"]) if c in chains else 0 for c in range(count)]
    domain = [CLOCKS.index(chains[c]["clock"]) if c in chains else 0 for c in range(count)]
    lines.append(f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(map(str, expected))}}};")
    lines.append(f"localparam bit EXPECTED_INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};")
    lines.append(f"localparam int CHAIN_DOMAIN [CHAINS] = '{{{', '.join(map(str, domain))}}};")
    (out / "scan_shift_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port in module.port_order:
        kind = module.ports[port][0]
        if port in CLOCKS:
            connections.append(f".{port}(clock[{CLOCKS.index(port)}])")
        elif port in RESETS:
            connections.append(f".{port}(reset_n)")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    (out / "scan_shift_dut.svh").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Bench that shifts a known sequence through every scan chain of a routed netlist.")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--macro-netlist", nargs="*", default=[], help="routed netlists of the level's hard macros")
    parser.add_argument("--macro-model", nargs="*", default=[], help="behavioural models of memories")
    parser.add_argument("--kit", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--bench", required=True, help="fixed bench source")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.bench, *args.macro_netlist, *args.macro_model]:
            if not Path(path).is_file():
                raise NetlistError(f"missing input {path}")
        directions = read_models(args.kit, ["L", "SL"], out / "cells.v")
        for path in args.macro_model:
            name, pins = read_macro_model(path)
            directions[name] = pins

        # MACRO CHAINS
        macro_chains = {}
        ranges = {}
        for path in args.macro_netlist:
            modules = read_netlist(path, {})
            for name, module in modules.items():
                directions[name] = {port: kind for port, (kind, _, _) in module.ports.items()}
                ranges[name] = {port: (msb, lsb) for port, (_, msb, lsb) in module.ports.items() if msb is not None}
                chains, problems, passed, total = trace_level(module, directions, ranges, {})
                for chain, problem in problems.items():
                    print(f"trace: {name}: {problem}")
                print(f"trace: {name}: {len(chains)} of {len(problems) + len(chains)} chains, {passed} of {total} scan flops")
                macro_chains[name] = chains

        modules = read_netlist(args.netlist, {})
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} holds no module {args.top}")
        module = modules[args.top]
        chains, problems, passed, total = trace_level(module, directions, ranges, macro_chains)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan shift setup: {error}")

    # CHAIN RECORD
    count = len(module.bits("scan_in"))
    with open(out / "chains.txt", "w") as record:
        for chain in range(count):
            if chain in chains:
                item = chains[chain]
                through = "".join(f", {segment}" for segment in item["segments"])
                print(f"chain {chain:2d}  {item['clock']:8s}  {item['length']:5d} flops  "
                      f"{'inverted' if item['inverted'] else 'true':8s}  {item['flops']} in {args.top}{through}", file=record)
            else:
                print(f"chain {chain:2d}  trace failed: {problems[chain]}", file=record)
    for chain, problem in problems.items():
        print(f"trace: {args.top}: {problem}")
    print(f"trace: {args.top}: {len(chains)} of {count} chains, {passed} of {total} scan flops")

    write_setup(out, module, chains, count)
    files = [out / "cells.v", *args.macro_model, *args.macro_netlist, args.netlist, args.bench]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(str(Path(p).resolve()) for p in files) + "\n")


if __name__ == "__main__":
    main()
