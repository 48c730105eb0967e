#!/usr/bin/env bash
# Copies the RTL and the bench into DIR and applies an ECO's patches there.
# A patch that does not apply exactly stops the copy.
set -euo pipefail

dir=$1
shift
mkdir -p "$dir"
cp -r rtl tb "$dir/"
for patch in "$@"; do
  patch -d "$dir" -p1 --batch --no-backup-if-mismatch --fuzz=0 < "$patch"
done
