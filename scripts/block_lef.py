#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


class LefError(Exception):
    pass


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in database units, x1 < x2 and y1 < y2.
def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def intersect(a, b):
    rect = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return rect if rect[0] < rect[2] and rect[1] < rect[3] else None


def polygon_area(points):
    twice = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        twice += x1 * y2 - x2 * y1
    return abs(twice) // 2


def split_polygon(points):
    """Cut a rectilinear polygon into disjoint rectangles, one band at a time."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise LefError(f"polygon edge ({x1} {y1}) ({x2} {y2}) is not rectilinear")
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    levels = sorted({y for _, y in points})
    rects = []
    open_rects = {}
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        # A span that continues from the band below grows the same rectangle.
        still_open = {}
        for left, right in spans:
            start = open_rects.pop((left, right), bottom)
            still_open[(left, right)] = start
        for (left, right), start in open_rects.items():
            rects.append((left, start, right, bottom))
        open_rects = still_open
    for (left, right), start in open_rects.items():
        rects.append((left, start, right, levels[-1]))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def inside(rect, region):
    return sum(area(piece) for piece in (intersect(rect, part) for part in region) if piece) == area(rect)


# DEF OUTLINE
def read_diearea(path):
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if units is None:
                    raise LefError(f"{path}: DIEAREA comes before UNITS")
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return units, points
            if words[:1] in (["COMPONENTS"], ["ROW"]):
                break
    raise LefError(f"{path}: no DIEAREA in the header")


# LEF MACRO
def to_dbu(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise LefError(f"{text} is off the {units} per micron grid")
    return int(value)


def to_microns(value, units):
    text = format(Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def statements(lines):
    """Split LEF lines into statements, each a list of words without the semicolon."""
    words = []
    for line in lines:
        for word in line.split("#")[0].split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def parse_macro(text):
    lines = text.splitlines()
    macro = {"lines": lines, "pins": [], "obs": [], "obs_span": None}
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units_match:
        raise LefError("no DATABASE MICRONS in UNITS")
    units = macro["units"] = int(units_match.group(1))

    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(names) != 1:
        raise LefError(f"expected one MACRO, found {len(names)}")
    macro["name"] = names[0]
    for keyword in ("CLASS", "FOREIGN", "SIZE"):
        if not re.search(rf"^\s*{keyword}\s", text, re.M):
            raise LefError(f"macro {names[0]} has no {keyword}")
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.M):
        raise LefError(f"macro {names[0]} is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise LefError(f"cannot read the SIZE of macro {names[0]}")
    macro["size"] = (to_dbu(size.group(1), units), to_dbu(size.group(2), units))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if re.search(r"^\s*ORIGIN\s", text, re.M) and not origin:
        raise LefError(f"cannot read the ORIGIN of macro {names[0]}")
    macro["origin"] = (to_dbu(origin.group(1), units), to_dbu(origin.group(2), units)) if origin else (0, 0)

    # Pin shapes
    pin = None
    obs_start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["RECT"]:
            macro["pins"].append((pin, rect_of(words, units, number)))
        elif pin and words[:1] == ["POLYGON"]:
            raise LefError(f"line {number + 1}: pin {pin} has a POLYGON, which this script does not check")
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and words == ["END"]:
            macro["obs_span"] = (obs_start, number)
            break

    # Obstructions by layer
    if macro["obs_span"]:
        start, end = macro["obs_span"]
        layer = None
        for words in statements(lines[start + 1:end]):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                macro["obs"].append((layer, []))
            elif words[0] == "RECT" and layer:
                macro["obs"][-1][1].append(rect_of(words + [";"], units, None))
            else:
                raise LefError(f"OBS statement '{' '.join(words)}' is not a plain LAYER or RECT")
    return macro


def rect_of(words, units, number):
    values = [word for word in words[1:] if word != ";"]
    if values[:1] == ["MASK"]:
        raise LefError(f"line {number + 1 if number is not None else '?'}: RECT MASK is not handled")
    if len(values) != 4:
        raise LefError(f"line {number + 1 if number is not None else '?'}: cannot read RECT {' '.join(values)}")
    x1, y1, x2, y2 = (to_dbu(value, units) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# OUTLINE OF THE MACRO
def outline(macro, def_units, points):
    units = macro["units"]
    if units % def_units and def_units % units:
        raise LefError(f"DEF units {def_units} and LEF units {units} do not divide")
    scaled = [(x * units // def_units, y * units // def_units) for x, y in points]
    if any(x * units % def_units or y * units % def_units for x, y in points):
        raise LefError("DIEAREA is off the LEF grid")
    left = min(x for x, _ in scaled)
    bottom = min(y for _, y in scaled)
    origin_x, origin_y = macro["origin"]
    shifted = [(x - left - origin_x, y - bottom - origin_y) for x, y in scaled]
    width = max(x for x, _ in scaled) - left
    height = max(y for _, y in scaled) - bottom
    if (width, height) != macro["size"]:
        raise LefError(
            f"DIEAREA box {to_microns(width, units)} x {to_microns(height, units)} differs from SIZE "
            f"{to_microns(macro['size'][0], units)} x {to_microns(macro['size'][1], units)}")
    return shifted


# CHECK
def check(macro, points):
    units = macro["units"]
    region = split_polygon(points)
    errors = []
    overlap = [rects for layer, rects in macro["obs"] if layer == "OVERLAP"]
    if len(overlap) != 1:
        errors.append(f"expected one OVERLAP layer under OBS, found {len(overlap)}")
    else:
        rects = overlap[0]
        for index, first in enumerate(rects):
            if not inside(first, region):
                errors.append(f"OVERLAP rect {first} is not inside the outline")
            for second in rects[index + 1:]:
                if intersect(first, second):
                    errors.append(f"OVERLAP rects {first} and {second} overlap")
        covered = sum(area(rect) for rect in rects)
        if covered != polygon_area(points):
            errors.append(f"OVERLAP rects cover {covered / units**2:.3f} um2, the outline "
                          f"{polygon_area(points) / units**2:.3f} um2")
    for layer, rects in macro["obs"]:
        if layer == "OVERLAP":
            continue
        for rect in rects:
            if not inside(rect, region):
                errors.append(f"OBS on {layer} at {[to_microns(value, units) for value in rect]} "
                              "is not inside the outline")
    for pin, rect in macro["pins"]:
        if not inside(rect, region):
            errors.append(f"pin {pin} at {[to_microns(value, units) for value in rect]} "
                          "is not inside the outline")
    return errors


# WRITE
def clipped_lef(macro, points):
    units = macro["units"]
    region = split_polygon(points)
    if not macro["obs_span"]:
        raise LefError(f"macro {macro['name']} has no OBS")
    start, end = macro["obs_span"]
    body = ["  OBS", "    LAYER OVERLAP ;"]
    body += [f"     RECT  {' '.join(to_microns(value, units) for value in rect)} ;" for rect in region]
    for layer, rects in macro["obs"]:
        if layer == "OVERLAP":
            continue
        pieces = [piece for rect in rects for piece in (intersect(rect, part) for part in region) if piece]
        if not pieces:
            continue
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(to_microns(value, units) for value in piece)} ;" for piece in pieces]
    body.append("  END")
    lines = macro["lines"]
    return "\n".join(lines[:start] + body + lines[end + 1:]) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Clip a rectangular block abstract to the rectilinear die outline of its DEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF with a rectangular SIZE")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--out", help="clipped LEF to write; without it the --lef file is only checked")
    args = parser.parse_args()

    try:
        def_units, die = read_diearea(args.def_file)
        macro = parse_macro(Path(args.lef).read_text())
        points = outline(macro, def_units, die)
        target = args.lef
        if args.out:
            Path(args.out).write_text(clipped_lef(macro, points))
            macro = parse_macro(Path(args.out).read_text())
            target = args.out
        errors = check(macro, points)
    except (LefError, OSError, ValueError) as error:
        print(f"block_lef: {error}", file=sys.stderr)
        return 1

    units = macro["units"]
    for error in errors:
        print(f"block_lef: {target}: {error}", file=sys.stderr)
    if errors:
        print(f"FAIL {target}", file=sys.stderr)
        return 1
    region = split_polygon(points)
    print(f"PASS {target}: {macro['name']} outline {polygon_area(points) / units**2:.3f} um2 in "
          f"{len(region)} OVERLAP rects, {sum(len(rects) for layer, rects in macro['obs'] if layer != 'OVERLAP')} "
          f"OBS rects and {len(macro['pins'])} pin shapes inside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
