#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on the tile and
# the top, then our own checks; each step's log is in build/signoff-steps,
# with its time and peak memory in steps.tsv.
set -u
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff-steps
source scripts/steps.sh

# LAYOUT
step flow make all
step tile-gds make nbf_tile-gds
step array-gds make nbf_array-gds

# SIGN-OFF COMMAND
# The top's levels check reads the tile's run, so the tile goes first. The
# top's run then starts, and our own checks run beside it while their peaks
# fit the memory budget; the planned peaks are those measured in the clean
# run of release 1.2 (runs/r13_table_readback.rst), with some room. An open verdict (every
# miss listed in signoff/pending) exits 0. SIGNOFF_OPTIONS adds options to
# every run, such as --record after a layout change; TILE_SIGNOFF_OPTIONS and
# ARRAY_SIGNOFF_OPTIONS, where set, take its place for one level, so that a
# level whose figures are already recorded can run with --release.
TILE_SIGNOFF_MB=12000
TOP_SIGNOFF_MB=30000
OWN_CHECK_MB=6000
FLAT_TIMING_MB=12000
step tile-signoff signoff run signoff/nbf_tile.toml ${TILE_SIGNOFF_OPTIONS-${SIGNOFF_OPTIONS:-}}
beside array-signoff $TOP_SIGNOFF_MB signoff run signoff/nbf_array.toml ${ARRAY_SIGNOFF_OPTIONS-${SIGNOFF_OPTIONS:-}}

# OWN CHECKS
# They start as the memory budget allows, beside the tops' runs.
beside tile-targets $OWN_CHECK_MB make nbf_tile-check
beside array-targets $OWN_CHECK_MB make nbf_array-check
beside tile-scan-shift $OWN_CHECK_MB make nbf_tile-scan-shift
beside array-scan-shift $OWN_CHECK_MB make nbf_array-scan-shift
beside tile-reset-x $OWN_CHECK_MB make nbf_tile-reset-x NETLIST=1
beside array-reset-x $OWN_CHECK_MB make nbf_array-reset-x NETLIST=1
beside array-latency $OWN_CHECK_MB make nbf_array-latency NETLIST=1
beside vt-mix $OWN_CHECK_MB make vt-mix
beside spine $OWN_CHECK_MB make nbf_array-spine
beside array-table-fault $OWN_CHECK_MB make nbf_array-table-fault
beside array-empty-head-fault $OWN_CHECK_MB make nbf_array-empty-head-fault
beside array-read-path $OWN_CHECK_MB make nbf_array-read-path
beside flat-timing $FLAT_TIMING_MB make nbf_array-flat-timing
join_steps

# The clock report and the power breakdown read the top's power table from
# its sign-off run.
step array-clock-report make nbf_array-clock-report
step array-power-breakdown make nbf_array-power-breakdown

summary
