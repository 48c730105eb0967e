#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="The [frozen] table of an ECO's sign-off configuration.")
parser.add_argument("--start", required=True, help="database or DEF that the ECO starts from")
parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
parser.add_argument("--added-flops", nargs="+", required=True, help="patterns of the flops that the ECO adds")
parser.add_argument("--command", required=True, help="the make command that writes the file")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.removed) as handle:
    removed = sorted({line.strip() for line in handle if line.strip()})
if not removed:
    sys.exit(f"{args.removed} lists no cell")

names = args.added_flops + removed
lines = [
    f"# Written by '{args.command}' from the ECO's list of removed cells.",
    "[frozen]",
    f'start = "{args.start}"',
    'keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]',
    "except = [",
    *[f'  "{name}",' for name in names],
    "]",
    'reason = "the added flops hang from the nearest ungated leaf of the tree; the removed cells are the old '
    'cones of the changed registers and macro pins, which drive nothing once the new cones are connected"',
]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{args.out}: {len(args.added_flops)} added flop patterns, {len(removed)} removed cells")
