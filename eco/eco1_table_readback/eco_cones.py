#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

ANCHOR_MASTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)")
GATE_SIZE = re.compile(r"(x\d+|xp\d+)[a-z0-9]*_ASAP7_75t_\w+$")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, and which are blocks."""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return outputs, inputs, blocks


def read_liberty_functions(paths):
    """Output functions of every combinational cell, compiled to Python."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"eco_cones: cannot read the function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of_terms():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return "(" + " | ".join(terms) + ")"

    def product():
        factors = [factor()]
        while peek() is not None and peek() not in "+)":
            if peek() == "*":
                take()
            factors.append(factor())
        return "(" + " & ".join(factors) + ")"

    def factor():
        token = take()
        if token == "!":
            return f"(mask ^ {factor()})"
        if token == "(":
            inner = sum_of_terms()
            if take() != ")":
                raise SystemExit(f"eco_cones: unbalanced function {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"values[{token!r}]"

    source = sum_of_terms()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: cannot read the function {text}")
    return eval("lambda values, mask: " + source)


def split_bits(expression):
    """Net names of a pin's expression, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        body = expression[1:-1]
        parts = [part.strip() for part in body.split(",")]
        return list(reversed([part for part in parts if part]))
    return [expression]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, outputs, blocks):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.inputs = set()    # input port bits
        self.output_ports = set()
        self.outputs = outputs
        self.blocks = blocks
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire") or statement == "endmodule":
                continue
            declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                bits = [name] if high is None else [
                    f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.output_ports).update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"eco_cones: {path}: cannot read statement: {statement[:120]}")
            master, instance, connections = match.groups()
            instance = clean(instance)
            self.cells[instance] = master
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, flags=re.S):
                bits = split_bits(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = clean(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = clean(bit)
            self.pins[instance] = pins
            for pin, net in pins.items():
                if re.match(r"^\d+'[bh]", net):
                    raise SystemExit(f"eco_cones: {path}: constant on {instance}/{pin} is not handled")
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def is_output(self, master, pin):
        if master not in self.outputs:
            raise SystemExit(f"eco_cones: no LEF for {master}")
        return pin in self.outputs[master]

    def is_anchor(self, instance):
        master = self.cells[instance]
        return bool(ANCHOR_MASTER.match(master)) or master in self.blocks

    def input_pins(self, instance):
        master = self.cells[instance]
        return sorted(pin for pin in self.pins[instance] if not self.is_output(master, pin))

    def sinks(self):
        """Every anchor input pin and every output port bit, with its net."""
        result = {}
        for instance in self.cells:
            if self.is_anchor(instance):
                for pin in self.input_pins(instance):
                    result[(instance, pin)] = self.pins[instance][pin]
        return result

    def simulation(self, functions, width):
        """Values of every net over random patterns at the anchors and ports."""
        mask = (1 << width) - 1
        memo = {}

        # Conditions such as one address among 1024 are seldom met by
        # uniform patterns, so parts of the patterns are biased towards 0
        # or 1 (a bit set with chance 1/2, 1/16, 15/16, 1/256 and 255/256).
        part = width // 5

        def pattern(name):
            source = random.Random(name)
            value = 0
            for depth, ones in ((1, False), (4, False), (4, True), (8, False), (8, True)):
                bits = source.getrandbits(part)
                for _ in range(depth - 1):
                    other = source.getrandbits(part)
                    bits = bits | other if ones else bits & other
                value = (value << part) | bits
            return value

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                instance, pin = source
                if instance == "port":
                    memo[current] = pattern("port:" + pin)
                    stack.pop()
                    continue
                if self.is_anchor(instance):
                    memo[current] = pattern(f"anchor:{instance}:{pin}")
                    stack.pop()
                    continue
                names = self.input_pins(instance)
                children = [self.pins[instance][name] for name in names]
                missing = [child for child in children if child not in memo]
                if missing:
                    if len(stack) > 100000:
                        raise SystemExit("eco_cones: combinational loop")
                    stack.extend(missing)
                    continue
                function = functions.get(self.cells[instance], {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco_cones: no function for {self.cells[instance]}/{pin}")
                memo[current] = function(dict(zip(names, (memo[child] for child in children))), mask)
                stack.pop()
            return memo[net]

        return value

    def signatures(self):
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                instance, pin = source
                if instance == "port":
                    memo[current] = "port:" + pin
                    stack.pop()
                    continue
                if self.is_anchor(instance):
                    memo[current] = f"anchor:{instance}:{pin}"
                    stack.pop()
                    continue
                children = [self.pins[instance][name] for name in self.input_pins(instance)]
                missing = [child for child in children if child not in memo]
                if missing:
                    if len(stack) > 100000:
                        raise SystemExit("eco_cones: combinational loop")
                    stack.extend(missing)
                    continue
                # Buffers, inverters and drive strengths differ between two
                # runs of synthesis on unchanged logic, so they are left out.
                function = GATE_SIZE.sub("", self.cells[instance])
                if function in TRANSPARENT:
                    memo[current] = memo[children[0]]
                elif function == "INV":
                    child = memo[children[0]]
                    memo[current] = child[1:] if child.startswith("~") else "~" + child
                else:
                    text = function + ":" + pin + "(" + ",".join(
                        f"{name}={memo[child]}" for name, child in zip(self.input_pins(instance), children)) + ")"
                    memo[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[net]

        return signature


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database implements")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 18)
    parser.add_argument("--scope", nargs="*", default=[],
                        help="instance prefixes of the changed RTL modules")
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="list of changes")
    parser.add_argument("--report", required=True, help="changed sinks by register")
    options = parser.parse_args()

    outputs, _, blocks = read_lef_pins(options.lef)
    old = Netlist(options.old, outputs, blocks)
    new = Netlist(options.new, outputs, blocks)
    old_signature = old.signatures()
    new_signature = new.signatures()
    functions = read_liberty_functions(options.liberty)
    old_value = old.simulation(functions, options.patterns)
    new_value = new.simulation(functions, options.patterns)

    # CHANGED SINKS
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    removed = sorted({instance for instance, _ in old_sinks} - {instance for instance, _ in new_sinks})
    if removed:
        raise SystemExit(f"eco_cones: registers or macros removed by the change: {removed[:10]}")
    new_anchors = sorted({instance for instance, _ in new_sinks} - {instance for instance, _ in old_sinks})
    changed = []
    restructured = 0
    in_scope = 0
    for (instance, pin), net in sorted(new_sinks.items()):
        if new.cells[instance].startswith(("DFF", "SDF")) and pin == "CLK" and instance in new_anchors:
            continue
        if (instance, pin) not in old_sinks:
            changed.append((instance, pin, net))
        elif new_signature(net) == old_signature(old_sinks[(instance, pin)]):
            continue
        elif new_value(net) != old_value(old_sinks[(instance, pin)]):
            changed.append((instance, pin, net))
        elif instance.startswith(tuple(options.scope)):
            # Random patterns can miss a change that needs one address among
            # thousands, so inside the changed modules every cone that
            # synthesis built differently is taken.
            changed.append((instance, pin, net))
            in_scope += 1
        else:
            restructured += 1
    for port in sorted(new.output_ports):
        net = port
        source_new = new.driver.get(net)
        if source_new is None:
            continue
        if port in old.output_ports and old.driver.get(port) and new_value(net) != old_value(port):
            raise SystemExit(f"eco_cones: output port {port} changes, which is not handled")

    # NEW CONES
    # Every gate of the new netlist in a changed cone is built once, shared
    # between the cones that use it.
    gate_names = {}
    net_names = {}
    lines = []

    def reference(net):
        source = new.driver[net]
        instance, pin = source
        if instance == "port":
            return "port:" + pin
        if new.is_anchor(instance):
            return f"anchor:{instance}:{pin}"
        if net not in net_names:
            net_names[net] = f"{options.prefix}net_{len(net_names)}"
        build(instance)
        return "net:" + net_names[net]

    def build(instance):
        if instance in gate_names:
            return
        name = f"{options.prefix}cell_{len(gate_names)}"
        gate_names[instance] = name
        lines.append(f"cell\t{name}\t{new.cells[instance]}")
        for pin, net in sorted(new.pins[instance].items()):
            if new.is_output(new.cells[instance], pin):
                if net not in net_names:
                    net_names[net] = f"{options.prefix}net_{len(net_names)}"
                lines.append(f"connect\t{name}\t{pin}\tnet:{net_names[net]}")
            else:
                lines.append(f"connect\t{name}\t{pin}\t{reference(net)}")

    for instance in new_anchors:
        lines.append(f"flop\t{instance}\t{new.cells[instance]}")
    for instance, pin, net in changed:
        lines.append(f"sink\t{instance}\t{pin}\t{reference(net)}")
    for instance in new_anchors:
        for pin, net in sorted(new.pins[instance].items()):
            if new.is_output(new.cells[instance], pin):
                lines.append(f"output\t{instance}\t{pin}")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_register = defaultdict(list)
    for instance, pin, _ in changed:
        base = re.sub(r"\[\d+\]", "[*]", instance)
        by_register[(base, re.sub(r"\[\d+\]", "[*]", pin))].append(instance)
    with open(options.report, "w") as handle:
        handle.write(f"new registers or macros: {len(new_anchors)}\n")
        for instance in new_anchors:
            handle.write(f"  {instance} {new.cells[instance]}\n")
        handle.write(f"sinks whose logic synthesis built differently, with the same values on "
                     f"{options.patterns} random patterns: {restructured}\n")
        handle.write(f"changed sinks: {len(changed)}, of which {in_scope} in the changed modules "
                     f"with the same values on the random patterns\n")
        for (base, pin), members in sorted(by_register.items()):
            handle.write(f"  {len(members):4d} {base} {pin}\n")
        handle.write(f"new cells: {len(gate_names)}\n")
        handle.write(f"new nets: {len(net_names)}\n")
    print(open(options.report).read(), end="")
    if not changed:
        raise SystemExit("eco_cones: the netlists do not differ")


if __name__ == "__main__":
    sys.exit(main())
