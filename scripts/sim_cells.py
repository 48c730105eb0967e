#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Cell models of the kit under the flavour names that our netlists use.")
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
parser.add_argument("--used-in", nargs="+", required=True, metavar="FILE",
                    help="netlists or RTL whose cells are wanted; unused cells would become extra tops")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's dff.v rewrites three flops and would clash with their full models, so it is left out.
sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(args.kit) / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if missing or len(sources) < 6:
    sys.exit(f"cell models missing in {args.kit}: {' '.join(missing) or 'no RVT files'}")

# SPLIT PRIMITIVES AND MODULES
# Every model file repeats the same primitives, which may be defined once only.
primitives = {}
modules = []
for path in sources:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.M | re.S)
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)

if not primitives or len(modules) < 200:
    sys.exit(f"unexpected cell models: {len(primitives)} primitives, {len(modules)} modules")

# CELLS IN USE
flavours = "|".join(args.flavours)
wanted = set()
for name in args.used_in:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"no such file: {name}")
    wanted |= set(re.findall(rf"\b\w+_ASAP7_75t_(?:{flavours})\b", path.read_text()))

# RENAME
renamed = {}
for module in modules:
    for flavour in args.flavours:
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module)
        renamed[re.match(r"module\s+(\w+)", text).group(1)] = text
unknown = sorted(wanted - set(renamed))
if unknown:
    sys.exit(f"{len(unknown)} cells have no model: {' '.join(unknown[:10])}")

lines = ["`timescale 1ns/10ps", ""]
lines += list(primitives.values())
for name in sorted(wanted):
    lines += ["`celldefine", renamed[name], "`endcelldefine"]
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"{len(wanted)} cells, {len(primitives)} primitives: {args.out}")
