#!/usr/bin/env python3
import argparse
import re
import sys
from html import escape

parser = argparse.ArgumentParser(description="Floorplan picture of a routed DEF, as SVG.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
parser.add_argument("--out", required=True, help="SVG to write")
parser.add_argument("--added-since", metavar="DEF", help="mark the cells that are not in this earlier routed DEF")
parser.add_argument("--added-label", default="cell added since the earlier DEF", help="legend of the marked cells")
parser.add_argument("--title", default="nbf_array, routed", help="title above the picture")
args = parser.parse_args()

CLOCK = "core_clk"
TILE_MASTER = "nbf_tile"
SRAM_MASTER = "fakeram_256x128"
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAP", "PHY_EDGE")
STATUSES = ("PLACED", "FIXED", "COVER")
BIN = 5.4  # whole rows of 0.27 um, to avoid banding
MIRRORS = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
ORIENT_LABELS = {"S": "R180", "FN": "MY", "FS": "MX"}
ROLES = {  # fill, stroke, legend text
    "table": ("#cdbfe6", "#5e3c99", "table SRAM, tooth.slot"),
    "import": ("#fdd49e", "#d95f02", "import buffer"),
    "home": ("#b8dfb0", "#1b7837", "home buffer"),
    "force": ("#f5b5b5", "#b2182b", "force output buffer"),
}
CLOCK_COLOUR = "#c0392b"
ADDED_COLOUR = "#1a9850"


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


# LEF MACROS
macros = {}
for path in args.lef:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    macro = pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros[words[1]] = {"size": None, "pins": {}}
            pin = None
        elif macro and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "RECT" and pin not in macro["pins"]:
            x1, y1, x2, y2 = map(float, words[-5:-1])
            macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif pin and words == ["END", pin]:
            pin = None

# EARLIER DEF
# Only component names are read; physical cells count as neither old nor new.
earlier = None
if args.added_since:
    earlier = set()
    try:
        with open(args.added_since) as old:
            in_components = False
            for line in old:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components and line.lstrip().startswith("- "):
                    earlier.add(line.split()[1])
    except OSError as error:
        fail(f"cannot read DEF {args.added_since}: {error.strerror}")
    if not earlier:
        fail(f"{args.added_since} has no components")
added = []

# DEF READING
try:
    def_file = open(args.def_file)
except OSError as error:
    fail(f"cannot read DEF {args.def_file}: {error.strerror}")

dbu = 1000
die = []
placed = {}  # macro instance -> master, x, y, orient
buffers = {}  # clock buffer -> x, y
bins = {}
clock_pin = None
nets = {}
section = None
statement = ""
net = connections = None
reading = False


def keep_net():
    # Only clock buffer nets and the clock root are needed for the trunk.
    if net and any(inst.startswith("clkbuf_") or (inst, pin) == ("PIN", CLOCK) for inst, pin in connections):
        nets[net] = connections


for line in def_file:
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith(("COMPONENTS", "PINS", "NETS")):
            section = line.split()[0]
        continue
    if line.startswith("END "):
        if section == "NETS":
            keep_net()
        section = None
        continue

    # NETS
    if section == "NETS":
        stripped = line.strip()
        if stripped.startswith("- "):
            keep_net()
            head = stripped.split(" + ")[0]
            net = head.split()[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            reading = True
        elif reading and stripped.startswith("("):
            connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split(" + ")[0])
        else:
            reading = False
        continue

    statement += line
    if ";" not in line:
        continue
    words = statement.split()
    statement = ""
    if not words or words[0] != "-":
        continue
    name = words[1]

    # PINS
    if section == "PINS":
        if name == CLOCK:
            for index, word in enumerate(words):
                if word in STATUSES:
                    clock_pin = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        continue

    # COMPONENTS
    master = words[2]
    if master.startswith(PHYSICAL_MASTERS) or name.startswith(PHYSICAL_NAMES):
        continue
    for index, word in enumerate(words):
        if word in STATUSES:
            break
    else:
        continue
    x, y = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu
    # Every kit cell has _ASAP7_ in its name, so anything else is taken for a macro.
    if master in macros or "_ASAP7_" not in master:
        placed[name] = (master, x, y, words[index + 5])
        continue
    if name.startswith("clkbuf_"):
        buffers[name] = (x, y)
    if earlier is not None and name not in earlier:
        added.append((x, y))
    key = (int(x // BIN), int(y // BIN))
    bins[key] = bins.get(key, 0) + 1
def_file.close()

# CHECKS
if len(die) < 2:
    fail(f"{args.def_file} has no DIEAREA")
if len(die) == 2:
    (x1, y1), (x2, y2) = die
    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
for name, (master, x, y, orient) in sorted(placed.items()):
    if master not in macros or not macros[master]["size"]:
        fail(f"no LEF with a SIZE for macro {master} (instance {name})")
    if orient not in MIRRORS:
        fail(f"macro {name} is rotated ({orient}), only mirrored macros are drawn")
tiles = {name: place for name, place in placed.items() if place[0] == TILE_MASTER}
srams = {name: place for name, place in placed.items() if place[0] == SRAM_MASTER}
if len(tiles) < 8:
    fail(f"found {len(tiles)} {TILE_MASTER} instances, expected 8")
if len(srams) < 12:
    fail(f"found {len(srams)} {SRAM_MASTER} instances, expected 12")
if clock_pin is None:
    fail(f"no placed pin {CLOCK} in PINS")
root = [name for name, members in nets.items() if ("PIN", CLOCK) in members]
if not root:
    fail(f"no net joins PIN {CLOCK}")


def macro_box(name):
    master, x, y, orient = placed[name]
    width, height = macros[master]["size"]
    return x, y, width, height


def macro_pin(name, pin):
    master, x, y, orient = placed[name]
    width, height = macros[master]["size"]
    if pin not in macros[master]["pins"]:
        return x + width / 2, y + height / 2
    px, py = macros[master]["pins"][pin]
    flip_x, flip_y = MIRRORS[orient]
    return x + (width - px if flip_x else px), y + (height - py if flip_y else py)


# CLOCK TRUNK
drives = {}
for name, members in nets.items():
    for inst, pin in members:
        if inst.startswith("clkbuf_") and pin == "Y":
            drives[inst] = name


def is_trunk(inst):
    return inst.startswith("clkbuf_") and not inst.startswith(("clkbuf_leaf", "clkbuf_sram"))


wires = []
trunk_dots = []
end_dots = []
macro_pins = []
queue = [(clock_pin, root[0])]
seen = set()
while queue:
    source, name = queue.pop()
    if name in seen:
        continue
    seen.add(name)
    for inst, pin in nets[name]:
        if inst == "PIN" or name == drives.get(inst):
            continue
        if inst in placed:
            target = macro_pin(inst, pin)
            wires.append((source, target))
            macro_pins.append(target)
        elif inst in buffers:
            target = buffers[inst]
            wires.append((source, target))
            if is_trunk(inst):
                trunk_dots.append(target)
                if inst in drives:
                    queue.append((target, drives[inst]))
                continue
            end_dots.append(target)
            # Leaf buffers that feed a macro clock pin are followed one more step.
            for sink, sink_pin in nets.get(drives.get(inst), []):
                if sink in placed:
                    wires.append((target, macro_pin(sink, sink_pin)))
                    macro_pins.append(macro_pin(sink, sink_pin))
if not trunk_dots:
    fail(f"no clock buffer found on the {CLOCK} trunk")

# PICTURE SIZE
left = min(x for x, y in die)
right = max(x for x, y in die)
bottom = min(y for x, y in die)
top = max(y for x, y in die)
width = 1000
margin = 40
scale = (width - 2 * margin) / (right - left)
die_top = 50
die_bottom = die_top + (top - bottom) * scale
height = int(die_bottom + 90 + (24 if earlier is not None else 0))


def sx(x):
    return margin + (x - left) * scale


def sy(y):
    return die_top + (top - y) * scale


svg = [
    f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
    f'viewBox="0 0 {width} {height}" font-family="DejaVu Sans">',
    f'<rect x="0" y="0" width="{width}" height="{height}" fill="white"/>',
    f'<text x="{margin}" y="28" font-size="18" font-weight="bold">{escape(args.title)}</text>',
]


def rect(x, y, w, h, fill, stroke=None, stroke_width=1):
    # ImageMagick's own renderer strokes with stroke="none" too, and skips a stroke without an opacity.
    outline = f' stroke="{stroke}" stroke-width="{stroke_width}" stroke-opacity="1"' if stroke else ""
    svg.append(
        f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
        f'fill="{fill}"{outline}/>'
    )


def text(x, y, label, size=12, anchor="middle", extra=""):
    svg.append(f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}" {extra}>{escape(label)}</text>')


# NOTCH
outline = " ".join(f"{sx(x):.1f},{sy(y):.1f}" for x, y in die)
rect(left, bottom, right - left, top - bottom, "#e4ebf3")
svg.append(f'<polygon points="{outline}" fill="white"/>')


def inside(px, py):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > py) != (y2 > py) and px < x1 + (py - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


outside = [
    (left + (right - left) * (i + 0.5) / 40, bottom + (top - bottom) * (j + 0.5) / 40)
    for i in range(40)
    for j in range(40)
    if not inside(left + (right - left) * (i + 0.5) / 40, bottom + (top - bottom) * (j + 0.5) / 40)
]
if outside:
    notch_x = sum(x for x, y in outside) / len(outside)
    notch_y = sum(y for x, y in outside) / len(outside)
    text(sx(notch_x), sy(notch_y), "notch", 16, extra='fill="#6b7b8c" font-style="italic"')

# CELL DENSITY
counts = sorted(bins.values())
reference = counts[int(0.95 * (len(counts) - 1))] if counts else 1
levels = {key: min(8, 1 + 8 * count // (reference + 1)) for key, count in bins.items()}
for row in sorted({key[1] for key in levels}):
    columns = sorted(key[0] for key in levels if key[1] == row)
    start = 0
    while start < len(columns):
        end = start
        level = levels[(columns[start], row)]
        while end + 1 < len(columns) and columns[end + 1] == columns[end] + 1 and levels[(columns[end + 1], row)] == level:
            end += 1
        grey = 240 - 14 * level
        rect(columns[start] * BIN, row * BIN, (columns[end] - columns[start] + 1) * BIN, BIN, f"rgb({grey},{grey},{grey})")
        start = end + 1

# TILES
for name, (master, x, y, orient) in tiles.items():
    number = re.search(r"g_tile\[(\d+)\]", name.replace("\\", ""))
    label = f"tile {number.group(1)}" if number else name.replace("\\", "")
    if orient in ORIENT_LABELS:
        label += f" ({ORIENT_LABELS[orient]})"
    bx, by, bw, bh = macro_box(name)
    rect(bx, by, bw, bh, "#dce6f2", "#2c4f7c", 1.2)
    text(sx(bx + bw / 2), sy(by + bh / 2) + 6, label, 16, extra='fill="#1f3a5c"')

# SRAMS
for name, (master, x, y, orient) in srams.items():
    plain = name.replace("\\", "")
    tooth = re.search(r"g_tooth\[(\d+)\]\.g_tile\[(\d+)\]", plain)
    buffer = re.search(r"g_buffer\[(\d+)\]", plain)
    if tooth:
        role, label = "table", f"table {tooth.group(1)}.{tooth.group(2)}"
    elif buffer:
        role, label = "import", f"import {buffer.group(1)}"
    elif plain.startswith("u_home."):
        role, label = "home", "home"
    elif plain.startswith("u_force."):
        role, label = "force", "force"
    else:
        fail(f"SRAM {plain} has no known role")
    fill, stroke, legend = ROLES[role]
    bx, by, bw, bh = macro_box(name)
    rect(bx, by, bw, bh, fill, stroke, 1)
    centre = f"{sx(bx + bw / 2) + 4:.1f},{sy(by + bh / 2):.1f}"
    text(0, 0, label, 12, extra=f'transform="translate({centre}) rotate(-90)"')

svg.append(f'<polygon points="{outline}" fill="none" stroke="black" stroke-width="1.5" stroke-opacity="1"/>')

# ADDED CELLS
for x, y in added:
    svg.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="1.1" fill="{ADDED_COLOUR}"/>')

# CLOCK DRAWING
for (x1, y1), (x2, y2) in wires:
    svg.append(
        f'<line x1="{sx(x1):.1f}" y1="{sy(y1):.1f}" x2="{sx(x2):.1f}" y2="{sy(y2):.1f}" '
        f'stroke="{CLOCK_COLOUR}" stroke-width="0.8" stroke-opacity="0.8"/>'
    )
for x, y in end_dots:
    svg.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="1.8" fill="white" stroke="{CLOCK_COLOUR}" stroke-width="0.8" stroke-opacity="1"/>')
for x, y in trunk_dots:
    svg.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="2.2" fill="{CLOCK_COLOUR}"/>')
for x, y in macro_pins:
    svg.append(f'<rect x="{sx(x) - 2.5:.1f}" y="{sy(y) - 2.5:.1f}" width="5" height="5" fill="{CLOCK_COLOUR}"/>')

# CLOCK PIN
px, py = sx(clock_pin[0]), sy(clock_pin[1])
svg.append(f'<polygon points="{px:.1f},{py:.1f} {px - 5:.1f},{py + 9:.1f} {px + 5:.1f},{py + 9:.1f}" fill="{CLOCK_COLOUR}"/>')
text(px, py + 22, CLOCK, 12, extra=f'fill="{CLOCK_COLOUR}"')

# SCALE BAR
bar_y = die_bottom + 50
bar_end = margin + 100 * scale
svg.append(
    f'<path d="M{margin},{bar_y - 5:.1f} V{bar_y:.1f} H{bar_end:.1f} V{bar_y - 5:.1f}" '
    f'fill="none" stroke="black" stroke-width="1.5" stroke-opacity="1"/>'
)
text((margin + bar_end) / 2, bar_y - 8, "100 µm", 12)

# LEGEND
legend_x = margin + 100 * scale + 50
legend_y = die_bottom + 40
for role in ("table", "import", "home", "force"):
    fill, stroke, legend = ROLES[role]
    svg.append(f'<rect x="{legend_x:.1f}" y="{legend_y:.1f}" width="12" height="12" fill="{fill}" stroke="{stroke}" stroke-opacity="1"/>')
    text(legend_x + 18, legend_y + 11, legend, 12, "start")
    legend_x += 30 + 7 * len(legend)
legend_x = margin + 100 * scale + 50
legend_y += 24
svg.append(
    f'<line x1="{legend_x:.1f}" y1="{legend_y + 6:.1f}" x2="{legend_x + 22:.1f}" y2="{legend_y + 6:.1f}" '
    f'stroke="{CLOCK_COLOUR}" stroke-width="0.8" stroke-opacity="1"/>'
)
svg.append(f'<circle cx="{legend_x + 11:.1f}" cy="{legend_y + 6:.1f}" r="2.2" fill="{CLOCK_COLOUR}"/>')
text(legend_x + 28, legend_y + 11, f"{CLOCK} trunk buffer", 12, "start")
legend_x += 190
svg.append(f'<circle cx="{legend_x + 6:.1f}" cy="{legend_y + 6:.1f}" r="1.8" fill="white" stroke="{CLOCK_COLOUR}" stroke-opacity="1"/>')
text(legend_x + 14, legend_y + 11, "leaf buffer", 12, "start")
legend_x += 100
svg.append(f'<rect x="{legend_x + 3:.1f}" y="{legend_y + 3.5:.1f}" width="5" height="5" fill="{CLOCK_COLOUR}"/>')
text(legend_x + 14, legend_y + 11, "macro clock pin", 12, "start")
legend_x += 130
for level in range(1, 9):
    grey = 240 - 14 * level
    svg.append(f'<rect x="{legend_x + 4 * level:.1f}" y="{legend_y:.1f}" width="4" height="12" fill="rgb({grey},{grey},{grey})"/>')
text(legend_x + 42, legend_y + 11, f"cells per {BIN} µm bin", 12, "start")
if earlier is not None:
    legend_x = margin + 100 * scale + 50
    legend_y += 24
    svg.append(f'<circle cx="{legend_x + 11:.1f}" cy="{legend_y + 6:.1f}" r="2.2" fill="{ADDED_COLOUR}"/>')
    text(legend_x + 28, legend_y + 11, f"{args.added_label} ({len(added)} cells)", 12, "start")

svg.append("</svg>")
with open(args.out, "w") as out:
    out.write("\n".join(svg) + "\n")
print(f"{args.out}: {len(tiles)} tiles, {len(srams)} SRAMs, {sum(bins.values())} cells, "
      f"{len(trunk_dots)} trunk buffers, {len(end_dots)} leaf buffers"
      + (f", {len(added)} cells added" if earlier is not None else ""))
