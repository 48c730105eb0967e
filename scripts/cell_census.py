#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# Routed cells that synthesis did not make, by purpose. Fillers, decaps, taps
# and row ends carry no signal and are counted apart.
parser = argparse.ArgumentParser(description="Cells that layout added to a level, by purpose.")
parser.add_argument("--synth", required=True, help="netlist from synthesis")
parser.add_argument("--routed", required=True, help="netlist of the routed database")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their pin directions")
parser.add_argument("--tsv", help="write the table here too")
args = parser.parse_args()

# Outputs of the kit's cells; macros' outputs come from their LEFs.
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
macro_outputs = {}
for name in args.lef:
    text = Path(name).read_text()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        outputs = set()
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs.add(re.sub(r"\[\d+\]$", "", pin))
        macro_outputs[macro] = outputs
        if not outputs:
            sys.exit(f"{name}: macro {macro} has no output pin")


def read_netlist(path):
    """Instances as name -> (cell, [(pin, net)])."""
    text = Path(path).read_text()
    body = re.search(r"^module\s.*?;(.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"{path}: no module")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body.group(1), re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        # A bus pin takes a list of nets, whose bits share the pin's direction.
        connections = []
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
            for net in value.strip("{}").split(","):
                net = net.strip()
                if net and "'b" not in net:
                    connections.append((pin, net))
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances


synth = read_netlist(args.synth)
routed = read_netlist(args.routed)


def is_output(cell, pin):
    if cell in macro_outputs:
        return re.sub(r"\[\d+\]$", "", pin) in macro_outputs[cell]
    if "_ASAP7_" not in cell:
        sys.exit(f"cell {cell} is neither a kit cell nor a macro with a LEF")
    return pin in CELL_OUTPUTS


loads = collections.defaultdict(list)
driver = {}
for name, (cell, connections) in routed.items():
    for pin, net in connections:
        if is_output(cell, pin):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def is_repeater(cell):
    return re.match(r"(BUF|HB|INV)", cell) is not None


def ends(name, seen=None):
    """Pins past a chain of repeaters that starts at an instance."""
    seen = seen if seen is not None else set()
    if name in seen:
        return []
    seen.add(name)
    cell, connections = routed[name]
    found = []
    for pin, net in connections:
        if not is_output(cell, pin):
            continue
        if not loads[net]:
            found.append(("port", "port", pin))
        for load, load_pin in loads[net]:
            load_cell = routed[load][0]
            if is_repeater(load_cell) and load not in synth:
                found += ends(load, seen)
            else:
                found.append((load, load_cell, load_pin))
    return found


def source(name, seen=None):
    """The instance that drives a chain of repeaters, or 'port'."""
    seen = seen if seen is not None else set()
    seen.add(name)
    cell, connections = routed[name]
    for pin, net in connections:
        if is_output(cell, pin) or net not in driver:
            continue
        upstream = driver[net][0]
        if upstream in seen:
            return upstream
        if is_repeater(routed[upstream][0]) and upstream not in synth:
            return source(upstream, seen)
        return upstream
    return "port"


def pad_class(found):
    kinds = set()
    for _, cell, pin in found:
        if cell == "port":
            kinds.add("a port")
        elif cell.startswith("fakeram"):
            kinds.add("an SRAM pin")
        elif cell in macro_outputs:
            kinds.add("a tile pin" if pin != "core_clk" else "a clock pin")
        elif pin == "SI":
            kinds.add("a scan input")
        elif re.match(r"(DFF|SDF|ICG)", cell):
            kinds.add("a register pin")
        else:
            kinds.add("logic")
    for kind in ("an SRAM pin", "a tile pin", "a scan input", "a register pin", "a port", "logic"):
        if kind in kinds:
            return kind
    return "nothing"


# The spines are the broadcast, home and table buses between the top's
# stage registers, the tiles and the SRAMs.
SPINE = re.compile(r"u_(bcast|home_bus|table)\.")


def on_spine_end(name):
    return name != "port" and (routed[name][0] in macro_outputs or SPINE.match(name) is not None)


def on_spine(name):
    return any(on_spine_end(end) for end, _, _ in ends(name)) or on_spine_end(source(name))


classes = collections.Counter()
for name, (cell, connections) in routed.items():
    if name in synth:
        continue
    if re.match(r"(FILLER|DECAP|TAPCELL|FILL)", cell) or name.startswith(("PHY_EDGE", "TAP_")):
        classes["physical: fillers, decaps, taps, row ends"] += 1
    elif name.startswith("clk") or cell.startswith("ICG"):
        classes["clock tree"] += 1
    elif name.startswith("hold"):
        classes["hold cells padding " + pad_class(ends(name))] += 1
    elif re.match(r"(input|output|port_buffer)", name):
        classes["port buffers"] += 1
    elif cell.startswith("TIE"):
        classes["tie cells"] += 1
    elif is_repeater(cell):
        classes["repeaters on spine nets" if on_spine(name) else "repeaters and repair elsewhere"] += 1
    else:
        classes["logic rebuilt by repair"] += 1

signal = {k: v for k, v in classes.items() if not k.startswith("physical")}
rows = [("synthesis cells", len(synth)),
        ("of them removed by layout", sum(1 for n in synth if n not in routed)),
        ("added by layout, signal cells", sum(signal.values()))]
rows += [("  " + k, v) for k, v in sorted(signal.items(), key=lambda item: -item[1])]
rows += [("routed signal cells", sum(1 for n in routed if not re.match(r"(FILLER|DECAP|TAPCELL)", routed[n][0])
                                     and not n.startswith(("PHY_EDGE", "TAP_"))))]
rows += [(k, v) for k, v in classes.items() if k.startswith("physical")]
width = max(len(k) for k, _ in rows)
for key, value in rows:
    print(f"{key:<{width}}  {value:>8}")
if args.tsv:
    Path(args.tsv).write_text("".join(f"{key.strip()}\t{value}\n" for key, value in rows))
