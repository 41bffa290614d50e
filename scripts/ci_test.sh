#!/usr/bin/env bash
# Landing test: function checks and coverage of both levels with their mutants,
# the partition's flow through placement with its equivalence and floorplan
# checks, and the early sign-off of both levels. Every step counts as one test;
# the last line is the tally.
set -u
cd "$(dirname "$0")/.."

status_dir=build/ci
rm -rf "$status_dir"
mkdir -p "$status_dir"

# one step: its log, and a status file that the tally reads
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$status_dir/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$status_dir/$name.status"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee "$status_dir/$name.status"
    tail -n 30 "$status_dir/$name.log" | sed 's/^/      /'
  fi
}

# With --only or --early the best verdict is PARTIAL; FAIL or ERROR stop the step.
signoff_partial() {
  local out
  out=$(signoff run "$@" 2>&1)
  local code=$?
  echo "$out"
  [ "$code" -eq 0 ] && echo "$out" | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# The top's mutants are the longest step and get 5 cores, the partition's
# function checks 3, the patched partition's 3 and the layout lane below 4.
step mutants_top signoff_partial signoff/dpa_top.toml --only mutants -j 5 --out build/ci/mutants_top &
step function_panel signoff_partial signoff/dpa_panel.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_panel &

# the late change: the patched partition's function checks, on the last 3 cores
eco_function() {
  make --no-print-directory eco-src && signoff_partial signoff/dpa_panel_eco.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_panel_eco
}
step function_panel_eco eco_function &

# the partition through placement, its checks and its early sign-off
step place_panel make place-panel FLOW_THREADS=4
step floorplan_panel make check-panel FLOW_THREADS=4
step equivalence_panel make equiv-panel FLOW_THREADS=4
step early_panel signoff_partial signoff/dpa_panel.toml --early build/dpa_panel/results/asap7/dpa_panel/base/3_place.def -j 4 --out build/ci/early_panel

# the top's netlist, bound to the placed partition's views, and its early sign-off
step views_panel make views-panel-placed FLOW_THREADS=4
step synth_top make synth-top FLOW_THREADS=4 TOP_PANEL_VIEWS="$PWD/build/dpa_panel/views_placed"
step early_top signoff_partial signoff/dpa_top.toml --early build/dpa_top/synth/dpa_top.v -j 4 --out build/ci/early_top

# the model's tracker counters at their limit
step model_counters make --no-print-directory check-model

# the top's function checks and coverage, once the layout lane is free
step function_top signoff_partial signoff/dpa_top.toml --only lock,design,bench,coverage -j 4 --out build/ci/signoff_top

wait

passed=$(cat "$status_dir"/*.status | grep -c "^PASS")
failed=$(cat "$status_dir"/*.status | grep -c "^FAIL")
expected=12
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((expected - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
