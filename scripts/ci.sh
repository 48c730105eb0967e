#!/usr/bin/env bash
# Every check that CI runs, in order; each step's log is in build/ci.
set -u
cd "$(dirname "$0")/.."

# Other work shares the machine, so CI plans its own peaks to 30 GB.
STEP_LOGS=build/ci
MEMORY_BUDGET_MB=${MEMORY_BUDGET_MB:-30000}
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

# A check whose make target reads a layout stage runs only if the flow
# built that stage. Otherwise every such check would run a failed stage
# again at once, in one folder and over the memory plan.
stage_built() {
  local stage=$1
  shift
  if [ ! -f "build/$stage/inputs.sha256" ]; then
    echo "build/$stage was not built, see the flow's log"
    return 1
  fi
  "$@"
}

# Steps run side by side within the memory budget and the machine's cores.
# A layout stage, a simulation, an equivalence run and flat timing each
# take 4 threads, and the sign-off runs get the cores given by -j. Steps
# that read a level's layout wait for its stages, so no two make runs ever
# build the same stage.

# TILE LAYOUT
beside_step tile-flow "" 2500 4 make nbf_tile-views

# FUNCTION
# The top's mutants are the longest step, so that run starts first and
# keeps the most cores.
beside_step array-function "" 13000 6 signoff run signoff/nbf_array.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/array-function
beside_step tile-function "" 5000 1 signoff run signoff/nbf_tile.toml -j 1 --only lock,design,bench --out build/ci/tile-function

# SPECIFICATION AND MODEL
beside_step lock "" 200 1 signoff lock
beside_step model "" 200 1 python3 model/test_model.py
beside_step cases "" 200 1 python3 model/make_cases.py --check

# RTL CHECKS
beside_step tile-reset-x "" 500 4 make nbf_tile-reset-x
beside_step array-reset-x "" 1500 4 make nbf_array-reset-x
beside_step array-latency "" 1000 4 make nbf_array-latency
beside_step array-table-fault "" 1500 4 make nbf_array-table-fault
beside_step array-empty-head-fault "" 1500 4 make nbf_array-empty-head-fault

# TOP LAYOUT
# make all finds the tile's stages and views up to date and runs the top's.
wait_steps tile-flow
beside_step flow "" 4000 4 make all

# TILE CHECKS
beside_step tile-slack "" 100 1 slack_held nbf_tile
beside_step tile-targets "" 500 1 stage_built nbf_tile/place make nbf_tile-check
beside_step tile-early "" 3500 4 signoff run signoff/nbf_tile.toml -j 4 --early build/nbf_tile/place/nbf_tile.def --out build/ci/tile-early
beside_step tile-equiv "" 1500 4 stage_built nbf_tile/eco make nbf_tile-equiv
beside_step tile-reset-x-netlist "" 1000 4 make nbf_tile-reset-x NETLIST=1
beside_step tile-scan-shift "" 500 4 stage_built nbf_tile/eco make nbf_tile-scan-shift

# TOP CHECKS
# The longest go first.
wait_steps flow
beside_step flat-timing flat_timing 3500 4 stage_built nbf_array/eco make nbf_array-flat-timing
beside_step array-early "" 4000 4 signoff run signoff/nbf_array.toml -j 4 --early build/nbf_array/place/nbf_array.def --out build/ci/array-early
beside_step array-scan-shift "" 3200 4 stage_built nbf_array/eco make nbf_array-scan-shift
beside_step array-slack "" 100 1 slack_held nbf_array
beside_step array-targets "" 500 1 stage_built nbf_array/place make nbf_array-check
beside_step vt-mix "" 700 1 stage_built nbf_array/eco make vt-mix
beside_step bumps-current "" 100 1 bash -c 'python3 scripts/power_sources.py build/nbf_array/pdn/bumps.tsv --out build/ci/bumps.toml && cmp build/ci/bumps.toml signoff/nbf_array.bumps.toml'
beside_step array-equiv "" 1500 4 stage_built nbf_array/eco make nbf_array-equiv
beside_step array-reset-x-netlist "" 3000 4 make nbf_array-reset-x NETLIST=1
beside_step array-latency-netlist "" 3000 4 make nbf_array-latency NETLIST=1
join_steps

summary
