# Each step's log goes to $STEP_LOGS/NAME.log, and a failure prints the
# log's last lines. A failing step that signoff/pending lists under its key
# stays open rather than failed.
passed=0
failed=0
open_steps=()
failures=()
mkdir -p "$STEP_LOGS"

run_step() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    open_steps+=("$name")
    echo "   OPEN ($((SECONDS - start)) s), listed as $key in signoff/pending"
    tail -n 10 "$STEP_LOGS/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $STEP_LOGS/$name.log:"
    tail -n 25 "$STEP_LOGS/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  run_step "$1" "" "${@:2}"
}

open_step() {
  run_step "$1" "$2" "${@:3}"
}

summary() {
  echo "open steps: ${open_steps[*]:-none}"
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, ${#open_steps[@]} open, $failed failed"
  [ "$failed" -eq 0 ]
}
