#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on each, then our
# own checks; each step's log is in build/signoff-steps.
set -u
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff-steps
source scripts/steps.sh

# LAYOUT
step flow make all
step tile-gds make nbf_tile-gds
step array-gds make nbf_array-gds

# SIGN-OFF COMMAND
# The top's levels check reads the tile's run, so the tile goes first. An
# open verdict (every miss listed in signoff/pending) exits 0. SIGNOFF_OPTIONS
# adds options to both runs, such as --record after a layout change.
step tile-signoff signoff run signoff/nbf_tile.toml ${SIGNOFF_OPTIONS:-}
step array-signoff signoff run signoff/nbf_array.toml ${SIGNOFF_OPTIONS:-}

# OWN CHECKS
step tile-targets make nbf_tile-check
step array-targets make nbf_array-check
open_step tile-scan-shift scan_shift make nbf_tile-scan-shift
open_step array-scan-shift scan_shift make nbf_array-scan-shift
open_step tile-reset-x reset_x make nbf_tile-reset-x NETLIST=1
open_step array-reset-x reset_x make nbf_array-reset-x NETLIST=1
open_step array-latency latency make nbf_array-latency NETLIST=1
open_step flat-timing flat_timing make nbf_array-flat-timing
open_step vt-mix vt_mix make vt-mix
open_step spine spine make nbf_array-spine

summary
