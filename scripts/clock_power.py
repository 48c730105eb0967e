#!/usr/bin/env python3
import argparse
import csv
import sys


def read_roles(path):
    roles = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            roles[row["instance"]] = row["role"]
    if not roles:
        sys.exit(f"clock power: {path} lists no clock cell")
    return roles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the power check")
    parser.add_argument("--cells", required=True, help="clock_cells.tsv of the clock tree report")
    parser.add_argument("--out", help="table to write as well as print")
    args = parser.parse_args()

    roles = read_roles(args.cells)
    groups = {}
    found = set()
    columns = ("internal_w", "switching_w", "leakage_w", "total_w")
    with open(args.power) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in ("instance", "cell") + columns if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"clock power: {args.power} has no column {', '.join(missing)}")
        for row in reader:
            name = row["instance"]
            cell = row["cell"]
            if name in roles:
                group = "clock " + roles[name]
                found.add(name)
            elif cell.startswith(("DFF", "SDF")):
                group = "registers"
            elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            elif cell.startswith("fakeram"):
                group = "SRAMs"
            elif cell.startswith("nbf_tile"):
                group = "tiles"
            else:
                group = "other cells"
            entry = groups.setdefault(group, [0] + [0.0] * len(columns))
            entry[0] += 1
            for index, column in enumerate(columns):
                entry[index + 1] += float(row[column])

    lost = sorted(set(roles) - found)
    if lost:
        sys.exit(f"clock power: {len(lost)} clock cells have no power row, first {lost[0]}")

    order = ["clock root", "clock trunk", "clock gate", "clock leaf", "registers", "other cells", "SRAMs", "tiles"]
    lines = [f"{'group':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"]
    total = 0.0
    buffers = 0.0
    for group in order:
        if group not in groups:
            continue
        count, internal, switching, leakage, power = groups[group]
        total += power
        if group in ("clock root", "clock trunk", "clock leaf"):
            buffers += power
        lines.append(f"{group:14s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                     f"{leakage * 1e3:9.3f} {power * 1e3:9.3f}")
    lines.append(f"{'clock buffers':14s} {'':7s} {'':9s} {'':9s} {'':9s} {buffers * 1e3:9.3f}")
    lines.append(f"{'all':14s} {'':7s} {'':9s} {'':9s} {'':9s} {total * 1e3:9.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
