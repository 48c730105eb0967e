#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER = re.compile(r"(DFF|SDF)")
REPEATER = re.compile(r"(BUF|HB|INV)")
PORT_BUFFER = re.compile(r"(input|output|port_buffer)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = {"SE", "SI", "scan_en", "scan_in", "scan_mode"}
SRAM = "fakeram_256x128"
TILE = "nbf_tile"
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


# MACRO PINS
def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S)
        if not macros:
            fail(f"{path} defines no macro")
        for macro, body in macros:
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S)
            outputs[macro] = {re.sub(r"\[\d+\]$", "", pin) for pin, pin_body in pins
                              if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
            if not outputs[macro]:
                fail(f"{path}: macro {macro} has no output pin")
    return outputs


# NETLIST
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$")
CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ_]+$")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?[^;]+;\s*$", re.S)


def read_netlist(path):
    instances = {}
    physical = {}
    assigns = 0
    modules = 0
    statement = []
    start = 0
    with open_text(path) as handle:
        in_comment = False
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                while "/*" in line:
                    before, _, after = line.partition("/*")
                    if "*/" in after:
                        line = before + after.split("*/", 1)[1]
                    else:
                        line, in_comment = before, True
            if "//" in line and "\\" not in line:
                line = line.split("//", 1)[0]
            stripped = line.strip()
            if not statement:
                if not stripped:
                    continue
                if stripped == "endmodule":
                    continue
                start = number
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(statement)
            statement = []

            # Fillers, taps and row ends have no pins and make up most lines.
            match = INSTANCE.match(text)
            if match and PHYSICAL.match(match.group(1)):
                physical[plain(match.group(2))] = match.group(1)
                continue
            keyword = text.split(None, 1)[0]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    fail(f"{path} line {start}: a second module; the netlist must be flat")
                continue
            if keyword in ("input", "output", "inout", "wire"):
                if not DECLARATION.match(text):
                    fail(f"{path} line {start}: cannot parse the declaration")
                continue
            if keyword == "assign":
                assigns += 1
                continue
            if not match:
                fail(f"{path} line {start}: cannot parse the statement")
            cell, name, body = match.groups()
            connections = []
            position = 0
            while position < len(body.rstrip()):
                pin = CONNECTION.match(body, position)
                if not pin or pin.end() == position:
                    fail(f"{path} line {start}: cannot parse the pins of {plain(name)}")
                for net in pin.group(2).strip("{}").split(","):
                    net = net.strip()
                    if not net or CONSTANT.match(net):
                        continue
                    if not NET.match(net):
                        fail(f"{path} line {start}: cannot parse net {net} on pin {pin.group(1)} of {plain(name)}")
                    connections.append((pin.group(1), plain(net)))
                position = pin.end()
            instances[plain(name)] = (cell, connections)
    if statement:
        fail(f"{path} line {start}: the statement is not closed")
    if not modules:
        fail(f"{path} has no module")
    return instances, physical, assigns


class Netlist:
    def __init__(self, path, macro_outputs):
        self.instances, self.physical, assigns = read_netlist(path)
        if assigns:
            fail(f"{path} has {assigns} assign statements, which the tracing here does not follow")
        self.macro_outputs = macro_outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            if cell not in macro_outputs and not STANDARD_CELL.match(cell):
                fail(f"{path}: {name} is a {cell}, which is neither a standard cell nor a macro of the LEFs")
            outputs = 0
            for pin, net in connections:
                if self.is_output(cell, pin):
                    outputs += 1
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if not outputs and cell not in macro_outputs and not cell.startswith("TIE"):
                fail(f"{path}: no output pin is known on {name} ({cell})")

    def is_output(self, cell, pin):
        if cell in self.macro_outputs:
            return pin in self.macro_outputs[cell]
        return pin in CELL_OUTPUTS

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name, output):
        cell, connections = self.instances[name]
        return [(pin, net) for pin, net in connections if self.is_output(cell, pin) == output]


# POWER TABLE
def read_power(path):
    rows = {}
    physical = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} columns instead of 6")
            name, cell = fields[:2]
            if PHYSICAL.match(cell):
                physical[name] = cell
                continue
            try:
                rows[name] = (cell,) + tuple(float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number")
    return rows, physical


# SIGN-OFF FIGURES
def read_report(path, key):
    try:
        with open_text(path) as handle:
            value = json.load(handle)["figures"][key]
    except (json.JSONDecodeError, KeyError, TypeError):
        fail(f"{path} has no figures.{key}")
    return float(value)


def read_macro_additions(path):
    additions = {}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        try:
            with open(current, "rb") as handle:
                config = tomllib.load(handle)
        except OSError as error:
            fail(f"cannot read {current}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot parse {current}: {error}")
        additions.update(config.get("power", {}).get("macro_mw", {}))
        pending += [Path(include) for include in config.get("include", [])]
    return additions


# LIBERTY PIN CAPACITANCE
def read_pin_caps(paths, wanted_cells):
    caps = {}
    for path in paths:
        cell = pin = None
        scale = 1.0
        with open_text(path) as handle:
            for line in handle:
                stripped = line.lstrip()
                if stripped.startswith("capacitive_load_unit"):
                    match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)", stripped)
                    scale = float(match.group(1)) * {"pf": 1e3, "ff": 1.0}[match.group(2).lower()]
                elif stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        cell, pin = (match.group(1) if match.group(1) in wanted_cells else None), None
                elif cell is None:
                    continue
                elif stripped.startswith(("pin", "bus")):
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                    if match:
                        pin = re.sub(r"\[\d+\]$", "", match.group(1))
                elif stripped.startswith("capacitance") and pin:
                    match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", stripped)
                    if match:
                        caps.setdefault((cell, pin), float(match.group(1)) * scale)
    return caps


# SPEF WIRE CAPACITANCE
def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    scale = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = names.get(key, plain(key))
                if name in wanted:
                    caps[name] = float(total) * scale
            elif line[:2] != "*D" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                value = plain(value)
                if value in wanted:
                    names[key] = value
    if scale is None:
        fail(f"{path} has no *C_UNIT")
    lost = sorted(wanted - set(caps))
    if lost:
        fail(f"{path} has no net {lost[0]} ({len(lost)} clock nets missing)")
    return caps


# DEF COMPONENTS AND CLOCK WIRE
def read_def(path, wanted):
    components = 0
    declared = None
    lengths = collections.defaultdict(float)
    units = None
    section = None
    current = None
    with open_text(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section, declared = "components", int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif line.lstrip().startswith("- "):
                    components += 1
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                current = current if current in wanted else None
                continue
            if current is None or "RECT" in stripped or "VIRTUAL" in stripped:
                continue
            match = re.search(r"\bM\d+\s+(\(.*)", stripped)
            if not match:
                continue
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(1)):
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[current] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
    if declared is None or units is None:
        fail(f"{path} has no COMPONENTS section or no UNITS")
    if components != declared:
        fail(f"{path} lists {components} components against the {declared} it declares")
    return components, lengths


# UNITS AND STAGES
UNITS = [
    ("table spine", r"u_table\."),
    ("import buffers", r"u_streamer\.g_buffer\["),
    ("streamer", r"u_streamer\."),
    ("broadcast spine", r"u_bcast\."),
    ("import port", r"u_imp_port\."),
    ("home port", r"u_hld_port\."),
    ("home loader", r"u_home\."),
    ("home bus spine", r"u_home_bus\."),
    ("unloader", r"u_unload\."),
    ("force port", r"u_force\."),
    ("host interface", r"u_host\."),
    ("reset trees", r"u_(reset|tile_reset)\."),
    ("stall collector", r"u_stall\."),
]

STAGES = [
    (r"u_(bcast|home_bus)\.(trunk[12])_(ctl_)?q", lambda m: f"{m.group(1)} {m.group(2)}"),
    (r"u_(bcast|home_bus)\.g_tooth\[\d\]\.(tooth[345])_(ctl_)?q", lambda m: f"{m.group(1)} {m.group(2)}"),
    (r"u_table\.g_tooth\[\d\]\.g_tile\[\d\]\.(index[12]|coef[456]|read[1-5])_q", lambda m: f"table {m.group(1)}"),
    (r"u_table\.(?:g_tooth\[\d\]\.)?(host\d_\w+?|host_read|host_done)_q", lambda m: f"table {m.group(1)}"),
    (r"u_streamer\.g_buffer", lambda m: "import buffer"),
    (r"u_streamer\.", lambda m: "streamer"),
    (r"u_home\.", lambda m: "home loader"),
]

ROUTE_NAMES = {"bcast": "broadcast", "home_bus": "home bus"}


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def stage_of(name, cell, pin):
    if cell == SRAM:
        return f"{'table' if name.startswith('u_table.') else 'buffer'} SRAM {pin}"
    if cell == TILE:
        return f"tile {pin}"
    for pattern, label in STAGES:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return None


def route_of(stages):
    text = " ".join(stages)
    if "bcast" in text or "tile bc_" in text:
        return "broadcast"
    if "home_bus" in text or "tile hl_" in text:
        return "home bus"
    if re.search(r"table (coef|host_read)|table SRAM rd_out|tile tbl_coef", text):
        return "table return / coefficients"
    if re.search(r"table (index|read|host)|table SRAM|tile tbl_(index|read)", text):
        return "table request / index"
    return None


# CLOCK NETWORK
def trace_clocks(net):
    role = {}
    clock_data = set()
    root_and_path = {}
    register_path = {}
    clock_nets = set()
    frontier = [(port, (), port) for port in ("core_clk", "fab_clk")]
    for port in ("core_clk", "fab_clk"):
        if port not in net.loads:
            fail(f"clock port {port} drives nothing in the routed netlist")
    while frontier:
        clock_net, path, root = frontier.pop()
        clock_nets.add(clock_net)
        for load, pin in net.loads.get(clock_net, []):
            cell = net.cell(load)
            if cell in net.macro_outputs:
                continue
            if REGISTER.match(cell) and pin == "CLK":
                register_path[load] = (root, path)
                continue
            if cell.startswith("ICG") and pin == "CLK":
                role[load] = "gate"
            elif re.match(r"(BUF|INV|CKINV)", cell) and pin == "A":
                role[load] = "buffer"
            else:
                clock_data.add(load)
                continue
            root_and_path[load] = (root, path)
            for _, out_net in net.pins(load, True):
                frontier.append((out_net, path + (load,), root))
    return role, root_and_path, register_path, clock_nets, clock_data


def clock_category(net, name, root_and_path):
    root, above = root_and_path[name]
    if root == "fab_clk":
        return "fab_clk tree"
    if name.startswith("clkbuf_tile_"):
        return "tile clock branch (clkbuf_tile_*)"
    if name.startswith("clkbuf_sram_"):
        return "SRAM clock buffers (clkbuf_sram_*)"
    if net.cell(name).startswith("ICG"):
        return "clock gates"
    if not above:
        return "clock root"
    if any(net.cell(cell).startswith("ICG") for cell in above):
        return "clock leaf buffers (behind a gate)"
    return "clock trunk buffers (ungated)"


def classify(net, synth_names):
    standard = {name for name, (cell, _) in net.instances.items() if cell not in net.macro_outputs}
    macros = {name for name in net.instances if name not in standard}
    role, root_and_path, register_path, clock_nets, clock_data = trace_clocks(net)

    # A cell that takes a clock on a data pin ends every chain.
    on_clock = set(role) | clock_data

    def added(name):
        return name not in synth_names

    # REPEATER CHAINS
    # Chains run through layout-added repeaters only; the far ends look
    # through every buffer and inverter, since a spine flop drives its net
    # from QN through an inverter that synthesis put there.
    def chain_ends(name):
        found = []
        seen = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, out_net in net.pins(current, True):
                if not net.loads.get(out_net):
                    found.append(("port", "port", out_net))
                for load, pin in net.loads.get(out_net, []):
                    cell = net.cell(load)
                    if REPEATER.match(cell) and added(load) and load not in on_clock:
                        pending.append(load)
                    else:
                        found.append((load, cell, pin))
        return found

    def chain_source(name):
        seen = {name}
        current = name
        while True:
            inputs = net.pins(current, False)
            if not inputs:
                return ("port", "port", "")
            if inputs[0][1] not in net.driver:
                return ("port", "port", inputs[0][1])
            upstream, pin = net.driver[inputs[0][1]]
            cell = net.cell(upstream)
            if upstream in seen or not (REPEATER.match(cell) and added(upstream)) or PORT_BUFFER.match(upstream):
                return (upstream, cell, pin)
            seen.add(upstream)
            current = upstream

    def plain_repeater(name):
        return REPEATER.match(net.cell(name)) is not None and name not in on_clock

    def far_source(name):
        seen = {name}
        current = name
        while True:
            inputs = net.pins(current, False)
            if not inputs or inputs[0][1] not in net.driver:
                return ("port", "port", inputs[0][1] if inputs else "")
            upstream, pin = net.driver[inputs[0][1]]
            if upstream in seen or not plain_repeater(upstream) or re.match(r"(input|port_buffer)", upstream):
                return (upstream, net.cell(upstream), pin)
            seen.add(upstream)
            current = upstream

    def far_ends(name):
        found = []
        seen = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, out_net in net.pins(current, True):
                for load, pin in net.loads.get(out_net, []):
                    if plain_repeater(load) and not load.startswith("output"):
                        pending.append(load)
                    else:
                        found.append((load, net.cell(load), pin))
        return found

    # LOGIC UNITS
    # Synthesized gates carry no hierarchy in their names, so each takes the
    # unit of the nearest register, clock gate or macro it feeds.
    logic_unit = {}
    queue = collections.deque()
    for name in sorted(standard):
        cell = net.cell(name)
        if REGISTER.match(cell) or cell.startswith("ICG"):
            logic_unit[name] = unit_of(name)
            queue.append(name)
        elif name.startswith("output"):
            logic_unit[name] = "output ports"
            queue.append(name)
    for name in sorted(macros):
        logic_unit[name] = "tile inputs" if net.cell(name) == TILE else unit_of(name)
        queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, in_net in net.pins(name, False):
            if pin in ("SI", "SE", "CLK") or in_net in clock_nets or in_net not in net.driver:
                continue
            upstream = net.driver[in_net][0]
            if upstream in logic_unit or upstream not in standard:
                continue
            if REGISTER.match(net.cell(upstream)) or net.cell(upstream).startswith("ICG"):
                continue
            logic_unit[upstream] = logic_unit[name]
            queue.append(upstream)

    # READ-BACK PATH
    # The host read register and the cells of its multiplexer that carry
    # table data: back from its D pins and forward from the table SRAMs'
    # rd_out, each to the first register or macro. The select logic is left
    # out because no rd_out reaches it.
    host_read = {name for name in standard if name.startswith("u_table.host_read_q[") and REGISTER.match(net.cell(name))}
    if not host_read:
        fail("the routed netlist has no u_table.host_read_q register")

    def combinational(name):
        cell = net.cell(name)
        return name in standard and name not in on_clock and not REGISTER.match(cell) and not cell.startswith("ICG")

    behind = set()
    pending = list(host_read)
    while pending:
        for pin, in_net in net.pins(pending.pop(), False):
            if pin in ("SI", "SE", "CLK") or in_net not in net.driver:
                continue
            upstream = net.driver[in_net][0]
            if upstream not in behind and combinational(upstream):
                behind.add(upstream)
                pending.append(upstream)
    ahead = set()
    pending = [out_net for name in macros if net.cell(name) == SRAM and name.startswith("u_table.")
               for pin, out_net in net.pins(name, True) if pin == "rd_out"]
    while pending:
        for load, _ in net.loads.get(pending.pop(), []):
            if load not in ahead and combinational(load):
                ahead.add(load)
                pending += [out_net for _, out_net in net.pins(load, True)]
    read_path = (behind & ahead) | host_read

    # CLASSIFY
    categories = {}
    spine_stages = collections.Counter()
    for name in standard:
        cell = net.cell(name)
        if name in role:
            category = clock_category(net, name, root_and_path)
        elif REGISTER.match(cell):
            category = "registers: " + unit_of(name)
        elif re.match(r"hold\d", name):
            ends = chain_ends(name)
            source = chain_source(name)
            if any(end_cell == SRAM for _, end_cell, _ in ends):
                category = "hold cells: into SRAM inputs"
            elif source[0] == "port" or re.match(r"(input|port_buffer)", source[0]):
                category = "hold cells: on input ports"
            elif any(end_cell == "port" or load.startswith("output") for load, end_cell, _ in ends):
                category = "hold cells: to output ports"
            elif any(pin == "SI" for _, _, pin in ends):
                category = "hold cells: other, to scan inputs"
            elif any(end_cell == TILE for _, end_cell, _ in ends):
                category = "hold cells: other, to tile pins"
            elif any(REGISTER.match(end_cell) for _, end_cell, _ in ends):
                category = "hold cells: other, to register D pins"
            else:
                category = "hold cells: other, to logic"
        elif PORT_BUFFER.match(name):
            category = "port buffers"
        elif cell.startswith("TIE"):
            category = "tie cells"
        elif REPEATER.match(cell) and added(name):
            start = far_source(name)
            data_ends = [end for end in far_ends(name) if end[2] not in SCAN_PINS]
            from_table_sram = start[1] == SRAM and start[0].startswith("u_table.") and start[2] == "rd_out"
            if (from_table_sram or start[0] in read_path) and data_ends and all(load in read_path for load, _, _ in data_ends):
                category = "read-back nets"
            elif not data_ends:
                category = "other repair buffers: scan enable and scan chain"
            else:
                first = stage_of(*start)
                lasts = sorted({stage for stage in (stage_of(*end) for end in data_ends) if stage})
                route = route_of(([first] if first else []) + lasts)
                if route:
                    category = "spine repeaters: " + route
                    spine_stages[(route, first or "logic", ", ".join(lasts) or "logic")] += 1
                else:
                    sinks = {"port" if load == "port" else ("tile " + pin if end_cell == TILE else logic_unit.get(load, unit_of(load)))
                             for load, end_cell, pin in data_ends}
                    category = "other repair buffers: " + (sinks.pop() if len(sinks) == 1 else "mixed sinks")
        elif not added(name):
            if name not in logic_unit:
                fail(f"{name} ({cell}) feeds no register, clock gate, macro or output port")
            category = "synthesis logic: " + logic_unit[name]
        else:
            category = "logic rebuilt by repair"
        categories[name] = category

    # CLOCK LEVELS
    levels = collections.Counter()
    for register, (root, path) in register_path.items():
        if root != "core_clk":
            continue
        kinds = [categories[cell] for cell in path]
        levels[(sum(kind == "clock root" for kind in kinds),
                sum(kind.startswith("clock trunk") for kind in kinds),
                sum(kind == "clock gates" for kind in kinds),
                sum(kind.startswith("clock leaf") for kind in kinds))] += 1
    return standard, macros, categories, spine_stages, levels, role


# RESTRUCTUREDTEXT
def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return ["", text, mark * len(text), ""]


CLOCK_ORDER = [
    "clock root",
    "clock trunk buffers (ungated)",
    "tile clock branch (clkbuf_tile_*)",
    "SRAM clock buffers (clkbuf_sram_*)",
    "clock leaf buffers (behind a gate)",
    "clock gates",
    "fab_clk tree",
]

GROUPS = [
    ("Clock", r"(clock |tile clock|SRAM clock|fab_clk)"),
    ("Registers", r"registers: "),
    ("Spine repeaters", r"spine repeaters: "),
    ("Hold cells", r"hold cells: "),
    ("Read-back nets", r"read-back nets"),
    ("Synthesis logic", r"synthesis logic: "),
    ("Other repair buffers", r"other repair buffers: "),
    ("Rest", r""),
]


def group_of(category):
    for group, pattern in GROUPS:
        if re.match(pattern, category):
            return group


def main():
    parser = argparse.ArgumentParser(description="Power of the top's own standard cells by purpose, from the sign-off power table.")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--routed", required=True, help="netlist of the last layout stage")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the last layout stage")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the tile and SRAM macros")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--macro-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="a macro counted at the power_mw of its own sign-off report")
    parser.add_argument("--spef", help="TT SPEF, for the wire and pin split of clock switching")
    parser.add_argument("--liberty", nargs="*", default=[], help="TT Liberty of every cell and macro, with --spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.spef) != bool(args.liberty):
        fail("--spef and --liberty go together")

    # INPUTS
    for path in [args.power, args.report, args.routed, args.def_file, args.synth, args.config] + args.lef:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    macro_outputs = read_macro_outputs(args.lef)
    net = Netlist(args.routed, macro_outputs)
    synth_names = set(read_netlist(args.synth)[0])
    power, power_physical = read_power(args.power)
    power_mw = read_report(args.report, "power_mw")
    macro_power_mw = read_report(args.report, "macro_power_mw")
    additions = read_macro_additions(args.config)
    own_runs = {}
    for entry in args.macro_report:
        master, _, path = entry.partition("=")
        if master not in macro_outputs or not path:
            fail(f"--macro-report {entry}: not MASTER=REPORT with a master of the LEFs")
        own_runs[master] = read_report(path, "power_mw")

    # POWER ROWS AGAINST THE NETLIST
    for name, (cell, _) in net.instances.items():
        if name not in power:
            fail(f"{name} ({cell}) of the routed netlist has no row in {args.power}")
        if power[name][0] != cell:
            fail(f"{name} is a {cell} in the routed netlist but a {power[name][0]} in {args.power}")
    for name, row in power.items():
        if name not in net.instances:
            fail(f"{args.power} has a row for {name} ({row[0]}), which the routed netlist does not have")
    if set(power_physical) != set(net.physical):
        lost = sorted(set(power_physical) ^ set(net.physical))
        fail(f"{len(lost)} fillers, taps or row ends differ between {args.power} and the routed netlist, first {lost[0]}")

    standard, macros, categories, spine_stages, levels, role = classify(net, synth_names)

    # CLOCK NETS
    clock_cells = sorted(role)
    driven = {}
    for name in clock_cells:
        outputs = net.pins(name, True)
        if len(outputs) != 1:
            fail(f"clock cell {name} drives {len(outputs)} nets")
        driven[name] = outputs[0][1]
    components, lengths = read_def(args.def_file, set(driven.values()))
    if components != len(net.instances) + len(net.physical):
        fail(f"{args.def_file} has {components} components, the routed netlist {len(net.instances) + len(net.physical)} instances")
    split = {}
    if args.spef:
        wire_caps = read_spef_caps(args.spef, set(driven.values()))
        loads = {(net.cell(load), pin) for name in clock_cells for load, pin in net.loads.get(driven[name], [])}
        pin_caps = read_pin_caps(args.liberty, {cell for cell, _ in loads})
        for name in clock_cells:
            pin_cap = 0.0
            for load, pin in net.loads.get(driven[name], []):
                key = (net.cell(load), pin)
                if key not in pin_caps:
                    fail(f"no Liberty capacitance for pin {pin} of {key[0]}")
                pin_cap += pin_caps[key]
            split[name] = (wire_caps[driven[name]], pin_cap)

    # SUMS
    def sums(names):
        total = [len(names), 0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index in range(4):
                total[index + 1] += power[name][index + 1]
        return total

    by_category = collections.defaultdict(list)
    for name, category in categories.items():
        by_category[category].append(name)
    cells_total = sums(standard)
    macro_rows = []
    macro_sum = 0.0
    for master in sorted({net.cell(name) for name in macros}):
        names = [name for name in macros if net.cell(name) == master]
        in_table = sums(names)[4]
        macro_rows.append([f"{master}, {len(names)} in the power table", f"{in_table:.3f}"])
        macro_sum += in_table
        if master in additions:
            added = len(names) * float(additions[master])
            macro_rows.append([f"{master}, {len(names)} x {float(additions[master]):.3f} added by sign-off", f"{added:.3f}"])
            macro_sum += added
        if master in own_runs:
            own = len(names) * own_runs[master]
            macro_rows.append([f"{master}, {len(names)} x {own_runs[master]:.3f} of its own run", f"{own:.3f}"])
            macro_sum += own
    difference = cells_total[4] + macro_sum - power_mw
    if abs(difference) > TOLERANCE_MW:
        fail(f"cells ({cells_total[4]:.3f} mW) and macros ({macro_sum:.3f} mW) come to "
             f"{cells_total[4] + macro_sum:.3f} mW against the report's power_mw of {power_mw:.3f} mW")

    # OUTPUT
    lines = ["Power of the top's own cells by purpose", "=" * 38, ""]
    lines.append(f"Power is the sign-off table {args.power} at TT on the workload, in mW. "
                 f"Cells and connectivity come from {args.routed}, and a cell missing from {args.synth} "
                 f"counts as added by layout. Fillers, taps and row ends ({len(net.physical):,}) are left out.")
    lines.append("")
    lines.append("Read-back nets are layout-added repeaters whose every data sink is the host read register "
                 "u_table.host_read_q or its multiplexer, fed from a table SRAM's rd_out or from that multiplexer. "
                 "A repeater that also drives the coefficient registers is a spine repeater.")

    lines += heading("Totals", "-")
    totals = [
        ["top's standard cells", f"{cells_total[0]:,}"],
        ["internal", f"{cells_total[1]:.3f}"],
        ["switching", f"{cells_total[2]:.3f}"],
        ["leakage", f"{cells_total[3]:.3f}"],
        ["top's standard cells, total", f"{cells_total[4]:.3f}"],
    ] + macro_rows + [
        ["macros, sum", f"{macro_sum:.3f}"],
        ["report's macro_power_mw", f"{macro_power_mw:.3f}"],
        ["cells and macros", f"{cells_total[4] + macro_sum:.3f}"],
        ["report's power_mw", f"{power_mw:.3f}"],
        ["difference", f"{difference:+.4f}"],
    ]
    lines += table(["item", "value"], totals)

    lines += heading("Breakdown by purpose", "-")
    rows = []
    for group, _ in GROUPS:
        members = sorted((category for category in by_category if group_of(category) == group),
                         key=lambda category: (-sums(by_category[category])[4], category))
        if not members:
            continue
        names = []
        for category in members:
            values = sums(by_category[category])
            names += by_category[category]
            rows.append([category, f"{values[0]:,}"] + [f"{value:.3f}" for value in values[1:]])
        if len(members) > 1:
            values = sums(names)
            rows.append([f"**{group}, all**", f"{values[0]:,}"] + [f"{value:.3f}" for value in values[1:]])
    values = cells_total
    rows.append(["**All**", f"{values[0]:,}"] + [f"{value:.3f}" for value in values[1:]])
    lines += table(["category", "cells", "internal", "switching", "leakage", "total"], rows)

    lines += heading("Spine repeaters by stage", "-")
    rows = [[route, first, last, f"{count:,}"] for (route, first, last), count in sorted(spine_stages.items())]
    lines += table(["route", "from", "to", "cells"], rows)

    lines += heading("Clock buffers", "-")
    if split:
        lines.append("Switching is split between wire and pins in the ratio of the driven net's SPEF "
                     "wire capacitance to the Liberty capacitance of its loads.")
        lines.append("")
    rows = []
    for category in CLOCK_ORDER:
        names = [name for name in clock_cells if categories[name] == category]
        if not names:
            continue
        values = sums(names)
        row = [category, f"{values[0]:,}", f"{values[1]:.3f}", f"{values[2]:.3f}"]
        if split:
            wire = sum(power[name][2] * split[name][0] / (split[name][0] + split[name][1])
                       for name in names if split[name][0] + split[name][1])
            row += [f"{wire:.3f}", f"{values[2] - wire:.3f}"]
        row += [f"{values[3]:.3f}", f"{values[4]:.3f}", f"{sum(lengths[driven[name]] for name in names):,.0f}"]
        if split:
            row += [f"{sum(split[name][0] for name in names):,.0f}", f"{sum(split[name][1] for name in names):,.0f}"]
        rows.append(row)
    header = ["clock cells", "cells", "internal", "switching"]
    header += ["of it wire", "of it pins"] if split else []
    header += ["leakage", "total", "wire um"]
    header += ["wire fF", "pin fF"] if split else []
    lines += table(header, rows)

    lines += heading("Levels from core_clk to each register", "-")
    rows = [[str(root), str(trunk), str(gate), str(leaf), f"{count:,}"]
            for (root, trunk, gate, leaf), count in sorted(levels.items())]
    rows.append(["all", "", "", "", f"{sum(levels.values()):,}"])
    lines += table(["root", "trunk", "gate", "leaf", "registers"], rows)

    text = "\n".join(lines) + "\n"
    try:
        Path(args.out).write_text(text)
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")
    print(f"{cells_total[0]:,} cells, {cells_total[4]:.3f} mW; with macros {cells_total[4] + macro_sum:.3f} mW "
          f"against the report's {power_mw:.3f} mW; table in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
