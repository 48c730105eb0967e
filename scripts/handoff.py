#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "SS corner", "tt": "TT corner", "ff": "FF corner"}


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def note(path):
    name = path.name
    if name.endswith(".spef"):
        return "every RC corner that sign-off uses, since one extraction rules file serves slow and fast"
    corner = re.search(r"_(ss|tt|ff)\.lib$", name)
    if corner:
        return CORNERS[corner.group(1)]
    if name.endswith(".sdc"):
        mode = name.split(".")[-2]
        sources = re.findall(r"^\s*source\s+(\S+)", path.read_text(), re.M)
        return f"{mode} mode" + "".join(f", sources {source}" for source in sources)
    return ""


def copy(source, target):
    digest = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while chunk := reader.read(1 << 22):
            digest.update(chunk)
            writer.write(chunk)
    shutil.copystat(source, target)
    return digest.hexdigest()


def run_of(folder):
    """A stage folder keeps the digest of its inputs, which names its run."""
    stamp = folder / "inputs.sha256"
    if stamp.is_file():
        return f"{folder.name} {stamp.read_text().strip()[:12]}"
    return "-"


def main():
    parser = argparse.ArgumentParser(description="Copy the views into one folder and list them in a manifest.")
    parser.add_argument("--out", required=True, help="handoff folder")
    parser.add_argument("views", nargs="+", metavar="TARGET=SOURCE",
                        help="path under the handoff folder and the file or folder it is copied from")
    args = parser.parse_args()

    # SOURCES
    pairs = []
    problems = []
    for view in args.views:
        target, _, source = view.partition("=")
        if not target or not source:
            problems.append(f"cannot read view '{view}', expected TARGET=SOURCE")
            continue
        source = Path(source)
        if source.is_dir():
            files = sorted(path for path in source.rglob("*") if path.is_file() and "__pycache__" not in path.parts)
            if not files:
                problems.append(f"{target}: folder {source} is empty")
            pairs += [(Path(target) / path.relative_to(source), path) for path in files]
        else:
            pairs.append((Path(target), source))
    for target, source in pairs:
        if not source.is_file():
            problems.append(f"{target}: {source} is missing")
        elif source.stat().st_size == 0:
            problems.append(f"{target}: {source} is empty")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        print(f"handoff: {len(problems)} views missing or empty, nothing copied", file=sys.stderr)
        return 1

    # COPY
    out = Path(args.out)
    for target in {Path(target).parts[0] for target, _ in pairs} | {"MANIFEST.tsv"}:
        stale = out / target
        if stale.is_dir():
            shutil.rmtree(stale)
        elif stale.exists():
            stale.unlink()
    revision = commit()
    rows = []
    for target, source in pairs:
        digest = copy(source, out / target)
        size = (out / target).stat().st_size
        if size != source.stat().st_size:
            print(f"handoff: copy of {source} has {size} bytes, the source {source.stat().st_size}", file=sys.stderr)
            return 1
        rows.append([str(target), str(size), digest, str(source.parent), run_of(source.parent), revision, note(source)])

    # STALE SOURCES
    # A stage that read another view, as the top's GDS reads the tile's, must
    # have read the same file that is handed off, or the two do not match.
    handed = {source.resolve(): (target, row[2]) for (target, source), row in zip(pairs, rows)}
    for folder in sorted({source.parent for _, source in pairs}):
        record = folder / "inputs.txt"
        if not record.is_file():
            continue
        for line in record.read_text().splitlines():
            digest, _, path = line.partition("  ")
            match = handed.get(Path(path).resolve())
            if match and match[1] != digest:
                problems.append(f"{folder} was built from {path} {digest[:12]}, "
                                f"but {match[0]} is {match[1][:12]}")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        print(f"handoff: {len(problems)} stale sources, no manifest written; rebuild them", file=sys.stderr)
        return 1

    # MANIFEST
    header = ["view", "bytes", "sha256", "source", "run", "commit", "note"]
    with open(out / "MANIFEST.tsv", "w") as manifest:
        for row in [header] + rows:
            manifest.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} views in {out}, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
