#!/usr/bin/env bash
# Every check that CI runs, in order; each step's log is in build/ci.
set -u
cd "$(dirname "$0")/.."

STEP_LOGS=build/ci
source scripts/steps.sh

# A placed or routed stage must not end with negative slack unless
# signoff/pending lists the level's slack as open.
slack_held() {
  local level=$1
  local summary
  summary=$(ls -t build/$level/{layout,eco,route,cts,place}/summary.txt 2>/dev/null | head -n 1)
  if [ -z "$summary" ]; then
    echo "no summary of a placed stage for $level"
    return 1
  fi
  local wns
  wns=$(awk '$1 == "wns_ps" {print $2}' "$summary")
  if [ -z "$wns" ]; then
    echo "no wns_ps in $summary"
    return 1
  fi
  echo "$summary: wns_ps $wns"
  if awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}'; then
    grep -q "^$level:slack" signoff/pending 2>/dev/null && return 0
    return 1
  fi
}

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 model/test_model.py
step cases python3 model/make_cases.py --check

# FUNCTION
step array-function signoff run signoff/nbf_array.toml --only lock,design,bench,mutants,coverage --out build/ci/array-function
step tile-function signoff run signoff/nbf_tile.toml --only lock,design,bench --out build/ci/tile-function

# FLOW AT FULL SIZE
step flow make all
step tile-slack slack_held nbf_tile
step array-slack slack_held nbf_array
step tile-early signoff run signoff/nbf_tile.toml --early build/nbf_tile/place/nbf_tile.def --out build/ci/tile-early
step array-early signoff run signoff/nbf_array.toml --early build/nbf_array/place/nbf_array.def --out build/ci/array-early
step tile-equiv make nbf_tile-equiv
step array-equiv make nbf_array-equiv
step tile-targets make nbf_tile-check
step array-targets make nbf_array-check

# OWN CHECKS
step tile-reset-x make nbf_tile-reset-x
step array-reset-x make nbf_array-reset-x
step array-latency make nbf_array-latency
step array-table-fault make nbf_array-table-fault
step tile-reset-x-netlist make nbf_tile-reset-x NETLIST=1
step array-reset-x-netlist make nbf_array-reset-x NETLIST=1
step array-latency-netlist make nbf_array-latency NETLIST=1
step tile-scan-shift make nbf_tile-scan-shift
step array-scan-shift make nbf_array-scan-shift
step vt-mix make vt-mix
step bumps-current bash -c 'python3 scripts/power_sources.py build/nbf_array/pdn/bumps.tsv --out build/ci/bumps.toml && cmp build/ci/bumps.toml signoff/nbf_array.bumps.toml'
open_step flat-timing flat_timing make nbf_array-flat-timing

summary
