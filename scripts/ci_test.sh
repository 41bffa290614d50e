#!/usr/bin/env bash
# Landing test: function checks of both levels, the partition's flow through
# placement with its equivalence and floorplan checks, and the early sign-off
# of both levels. Every step counts as one test; the last line is the tally.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# sign-off verdicts: --only leaves PARTIAL at best, so the verdict line decides
signoff_partial() {
  local config=$1
  shift
  signoff run "$config" "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# function checks of both levels run beside the partition's flow
step function_panel signoff_partial signoff/dpa_panel.toml --only lock,design,bench,mutants -j 4 --out build/ci/signoff_panel &
function_panel_pid=$!
wait $function_panel_pid
step function_top signoff_partial signoff/dpa_top.toml --only lock,design,bench -j 4 --out build/ci/signoff_top

step place_panel make place-panel FLOW_THREADS=8
step floorplan_panel make check-panel
step equivalence_panel make equiv-panel FLOW_THREADS=8
step early_panel signoff_partial signoff/dpa_panel.toml --early build/dpa_panel/place.def -j 8 --out build/ci/early_panel
step synth_top make synth-top FLOW_THREADS=8
step early_top signoff_partial signoff/dpa_top.toml --early build/dpa_top/synth/dpa_top.v -j 8 --out build/ci/early_top

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
