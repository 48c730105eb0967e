# Each step's log goes to $STEP_LOGS/NAME.log, and a failure prints the
# log's last lines. A failing step that signoff/pending lists under its key
# stays open rather than failed. Every step's time and the peak memory of
# its process tree (sampled every 5 s) are written to $STEP_LOGS/steps.tsv.
passed=0
failed=0
open_steps=()
failures=()
mkdir -p "$STEP_LOGS"
printf 'step\tseconds\tpeak_mb\tresult\n' > "$STEP_LOGS/steps.tsv"

# Resident memory of a process and all below it, in kB.
tree_kb() {
  ps -e -o pid=,ppid=,rss= | awk -v root="$1" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        up = pid
        while (up != "" && up != 0 && up != root) up = parent[up]
        if (up == root) sum += rss[pid]
      }
      print sum + 0
    }'
}

# Runs one step to its end and leaves its result in $STEP_LOGS/NAME.result.
measure_step() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS peak=0 kb status=0 result
  "$@" > "$STEP_LOGS/$name.log" 2>&1 &
  local pid=$!
  while kill -0 "$pid" 2>/dev/null; do
    kb=$(tree_kb "$pid")
    [ "$kb" -gt "$peak" ] && peak=$kb
    sleep 5
  done
  wait "$pid" || status=$?
  if [ "$status" -eq 0 ]; then
    result=pass
  elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    result=open
  else
    result=fail
  fi
  printf '%s\t%d\t%d\t%s\n' "$name" $((SECONDS - start)) $((peak / 1024)) "$result" > "$STEP_LOGS/$name.result"
}

# Reads a finished step's result into the counters and prints it.
report_step() {
  local name=$1 key=$2
  local seconds peak result
  read -r _ seconds peak result < "$STEP_LOGS/$name.result"
  cat "$STEP_LOGS/$name.result" >> "$STEP_LOGS/steps.tsv"
  case $result in
    pass)
      passed=$((passed + 1))
      echo "   $name: pass ($seconds s, peak $peak MB)"
      ;;
    open)
      open_steps+=("$name")
      echo "   $name: OPEN ($seconds s, peak $peak MB), listed as $key in signoff/pending"
      tail -n 10 "$STEP_LOGS/$name.log" | sed 's/^/   | /'
      ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      echo "   $name: FAIL ($seconds s, peak $peak MB), last lines of $STEP_LOGS/$name.log:"
      tail -n 25 "$STEP_LOGS/$name.log" | sed 's/^/   | /'
      ;;
  esac
}

run_step() {
  local name=$1 key=$2
  shift 2
  echo "== $name: $*"
  measure_step "$name" "$key" "$@"
  report_step "$name" "$key"
}

step() {
  run_step "$1" "" "${@:2}"
}

open_step() {
  run_step "$1" "$2" "${@:3}"
}

# STEPS SIDE BY SIDE
# A step started with 'beside NAME PEAK_MB COMMAND' runs in the background
# once the planned peaks of the steps already running and its own fit in
# MEMORY_BUDGET_MB; until then it waits for them to end. 'join_steps'
# waits for all and reports them in the order they were started.
# 'beside_step NAME KEY PEAK_MB CORES COMMAND' does the same for a step
# that may stay open under KEY (empty for none) and also waits until its
# CORES fit in CORE_BUDGET beside those of the steps running. 'wait_steps
# NAME...' waits for the named steps to end, and join_steps reports them.
MEMORY_BUDGET_MB=${MEMORY_BUDGET_MB:-$(awk '/^MemTotal/ {printf "%d", $2 / 1024 * 0.85}' /proc/meminfo)}
CORE_BUDGET=${CORE_BUDGET:-$(nproc)}
beside_names=()
beside_keys=()
beside_peaks=()
beside_cores=()
beside_pids=()

# Sum of one planned figure (peaks or cores) over the steps still running.
running_sum() {
  local -n planned=$1
  local sum=0 index
  for index in "${!beside_pids[@]}"; do
    if kill -0 "${beside_pids[$index]}" 2>/dev/null; then
      sum=$((sum + planned[index]))
    fi
  done
  echo "$sum"
}

running_peak() {
  running_sum beside_peaks
}

beside_step() {
  local name=$1 key=$2 peak=$3 cores=$4
  shift 4
  while [ "$(running_peak)" -gt 0 ] && {
    [ $(($(running_peak) + peak)) -gt "$MEMORY_BUDGET_MB" ] ||
    [ $(($(running_sum beside_cores) + cores)) -gt "$CORE_BUDGET" ]; }; do
    sleep 5
  done
  local plan="planned peak $peak MB of $MEMORY_BUDGET_MB"
  [ "$cores" -gt 0 ] && plan+=", $cores of $CORE_BUDGET cores"
  echo "== $name (beside, $plan): $*"
  measure_step "$name" "$key" "$@" &
  beside_names+=("$name")
  beside_keys+=("$key")
  beside_peaks+=("$peak")
  beside_cores+=("$cores")
  beside_pids+=($!)
}

beside() {
  beside_step "$1" "" "$2" 0 "${@:3}"
}

wait_steps() {
  local name index
  for name in "$@"; do
    for index in "${!beside_names[@]}"; do
      [ "${beside_names[$index]}" = "$name" ] || continue
      while kill -0 "${beside_pids[$index]}" 2>/dev/null; do
        sleep 2
      done
    done
  done
}

join_steps() {
  local index
  for index in "${!beside_pids[@]}"; do
    wait "${beside_pids[$index]}" || true
    report_step "${beside_names[$index]}" "${beside_keys[$index]}"
  done
  beside_names=()
  beside_keys=()
  beside_peaks=()
  beside_cores=()
  beside_pids=()
}

summary() {
  echo "open steps: ${open_steps[*]:-none}"
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, ${#open_steps[@]} open, $failed failed"
  column -t "$STEP_LOGS/steps.tsv" 2>/dev/null || cat "$STEP_LOGS/steps.tsv"
  [ "$failed" -eq 0 ]
}
