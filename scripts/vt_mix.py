import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Fill, decap and tap cells have no logic and are counted apart.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among the cells of the routed levels.")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, whose CLASS sorts the cells")
    parser.add_argument("--limit", required=True, help="largest SLVT share of the cells, per level and in all")
    parser.add_argument("--out", help="report to write as well")
    parser.add_argument("netlists", nargs="+", help="one netlist per level, the top level last")
    return parser.parse_args()


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Modules of a netlist, each a list of (cell, instance) pairs. Only the
# first three words of a statement are kept, since a netlist with fill
# cells can hold tens of millions of words.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    name = None
    statement = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith(("//", "/*")):
            continue
        if word == "endmodule" and not statement:
            if name is None:
                raise NetlistError(f"{path}:{line_of(text, match.start())}: endmodule outside a module")
            name = None
            continue
        if word != ";":
            if len(statement) < 3:
                statement.append((word, match.start()))
            continue
        if not statement:
            raise NetlistError(f"{path}:{line_of(text, match.start())}: empty statement")
        first, position = statement[0]
        words = [word for word, _ in statement]
        if first == "module" and name is None and len(words) > 1:
            name = words[1].lstrip("\\")
            modules[name] = []
        elif name is None:
            raise NetlistError(f"{path}:{line_of(text, position)}: '{first}' outside a module")
        elif first in DECLARATIONS:
            pass
        elif len(words) == 3 and re.match(r"[\\A-Za-z_]", words[1]) and words[2] == "(":
            modules[name].append((first.lstrip("\\"), words[1]))
        else:
            raise NetlistError(f"{path}:{line_of(text, position)}: cannot read the statement at '{first}'")
        statement = []
    if name is not None or statement:
        raise NetlistError(f"{path}: ends inside module {name}")
    return modules


def empty_counts():
    return {"LVT": 0, "SLVT": 0, "RVT": 0, "physical": 0, "macros": 0}


# Counts of a module with its submodules; blocks are other levels, counted by instance.
def count_module(name, modules, classes, levels, blocks, path):
    counts = empty_counts()
    for cell, instance in modules[name]:
        if cell in modules:
            for key, value in count_module(cell, modules, classes, levels, blocks, path).items():
                counts[key] += value
        elif cell in levels:
            blocks[cell] = blocks.get(cell, 0) + 1
        elif cell in classes:
            cell_class = classes[cell]
            if cell_class.startswith("BLOCK"):
                counts["macros"] += 1
            elif cell_class in PHYSICAL_CLASSES:
                counts["physical"] += 1
            elif cell_class.startswith("CORE"):
                flavour = FLAVOUR_SUFFIX.search(cell)
                if not flavour:
                    raise NetlistError(f"{path}: {cell} ({instance}) has no known threshold flavour")
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                raise NetlistError(f"{path}: {cell} ({instance}) has LEF class {cell_class}")
        else:
            raise NetlistError(f"{path}: {cell} ({instance}) is in no LEF and no netlist")
    return counts


def top_module(modules, path):
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {tops}")
    return tops[0]


def main():
    arguments = parse_arguments()
    try:
        limit = float(arguments.limit)
    except ValueError:
        print(f"vt mix: the limit '{arguments.limit}' is no number", file=sys.stderr)
        return 1
    classes = read_lef_classes(arguments.lef)

    # LEVELS
    rows = []
    totals = {}
    try:
        for path in arguments.netlists:
            modules = read_netlist(path)
            name = top_module(modules, path)
            blocks = {}
            own = count_module(name, modules, classes, totals, blocks, path)
            whole = dict(own)
            for block, instances in blocks.items():
                for key in whole:
                    whole[key] += instances * totals[block][key]
            totals[name] = whole
            rows.append((name, "own cells", own))
            if blocks:
                label = " + ".join(f"{count} x {block}" for block, count in sorted(blocks.items()))
                rows.append(("all", f"own + {label}", whole))
    except (OSError, NetlistError) as error:
        print(f"vt mix: {error}", file=sys.stderr)
        return 1

    # REPORT
    lines = [f"{'level':<10} {'counted':<26} {'cells':>8} {'LVT':>8} {'SLVT':>8} {'RVT':>6} {'SLVT share':>10}"
             f" {'physical':>9} {'macros':>6}  result"]
    failed = False
    for name, counted, counts in rows:
        cells = counts["LVT"] + counts["SLVT"] + counts["RVT"]
        if cells == 0:
            print(f"vt mix: {name} has no standard cells", file=sys.stderr)
            return 1
        share = counts["SLVT"] / cells
        result = "PASS" if share <= limit else "FAIL"
        failed |= result == "FAIL"
        lines.append(f"{name:<10} {counted:<26} {cells:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {counts['RVT']:>6}"
                     f" {100 * share:>9.2f}% {counts['physical']:>9} {counts['macros']:>6}  {result}")
    lines.append(f"SLVT limit {100 * limit:.1f}% of cells; fill, decap and tap cells and macros are not cells here.")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
