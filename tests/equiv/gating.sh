#!/bin/bash
# Sequential equivalence of clock-gated units with their RTL before the gates, in SymbiYosys.
#
#   tests/equiv/gating.sh [--base REV] [--bad PATCH] [--depth N] [--deep N] OUT [UNIT..]
#
# The unit at REV (release 1.0.1 by default, the last RTL without these gates) is renamed
# UNIT_base and proved against the checkout's unit by the miter in tests/equiv/gating, with
# k-induction over the two-step clock of tests/equiv/gating/proof_clock.v. Beside it a bounded
# run from an all-zero power-up goes past the store's scrub and the parser's first sections, so
# a fault there ends with a trace and not as an undecided induction. --bad applies a patch to the
# checkout's RTL first, for the bad input. Exit 0 only when both runs of every unit passed.

set -u

base=7ca03f0
bad=
depth=6
deep=
while [ $# -gt 0 ]; do
  case "$1" in
    --base) base=$2; shift 2 ;;
    --bad) bad=$(realpath "$2"); shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    --deep) deep=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ]; then
  echo "usage: tests/equiv/gating.sh [--base REV] [--bad PATCH] [--depth N] [--deep N] OUT [UNIT..]" >&2
  exit 2
fi

root=$(git rev-parse --show-toplevel) || exit 2
mkdir -p "$1" || exit 2
out=$(realpath "$1")
shift
units=("$@")
[ ${#units[@]} -gt 0 ] || units=(ingress ref_xbar ref_store)

# the unit's file, and the other files that both versions read
unit_file() {
  case "$1" in
    ingress) echo rtl/panel/ingress.sv ;;
    ref_xbar) echo rtl/top/ref_xbar.sv ;;
    ref_store) echo rtl/top/ref_store.sv ;;
    *) return 1 ;;
  esac
}

common_files() {
  case "$1" in
    ingress) echo rtl/common/dpa_pkg.sv ;;
    ref_store) echo tests/equiv/gating/sram_model.sv ;;
  esac
}

# Steps of the bounded run, two to a cycle, and its engine. The store scrubs for 207 cycles
# after the reset edge (step 2) and reads from step 420 on. The parser accepts its first header
# at the fifth edge and the second section's first PRB at the fourteenth at the earliest. scorr
# merges the register pairs of the store first, and would leave no register of ingress. The
# crossbar has neither, and its frames grow to minutes past step 8 (step 21 after 27 min).
# The bounded run starts every register at zero, the store's watched address included, because a
# free address keeps scorr from merging the pairs and the run then took over an hour.
deep_depth() {
  case "$1" in
    ingress) echo 32 ;;
    ref_store) echo 460 ;;
    *) echo 8 ;;
  esac
}

deep_engine() {
  case "$1" in
    ref_store) echo "abc scorr; bmc3" ;;
    *) echo "abc bmc3" ;;
  esac
}

# one line per run, and the failing assertion with its step
verdict() {
  local log=$1 code=$2 name=$3
  local line
  line=$(grep -h "DONE" "$log" | tail -1)
  if [ "$code" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
    echo "PASS  $name: ${line##*] }"
    return 0
  fi
  echo "FAIL  $name (exit $code): ${line:-no verdict, see $log}"
  grep -h "failed assertion\|ERROR" "$log" | head -3
  return 1
}

status=0
for unit in "${units[@]}"; do
  file=$(unit_file "$unit") || { echo "FAIL  $unit: unknown unit"; status=1; continue; }
  dir=$out/$unit
  rm -rf "$dir"
  mkdir -p "$dir/src"

  # the unit at REV, renamed
  (cd "$root" && git show "$base:$file") | sed "s/^module $unit\b/module ${unit}_base/" > "$dir/src/${unit}_base.sv"
  grep -q "^module ${unit}_base\b" "$dir/src/${unit}_base.sv" \
    || { echo "FAIL  $unit: no module $unit at $base"; status=1; continue; }

  # the checkout's unit, with the bad patch if one is given
  mkdir -p "$dir/head/$(dirname "$file")"
  cp "$root/$file" "$dir/head/$file"
  if [ -n "$bad" ]; then
    patch --quiet -p1 -d "$dir/head" -i "$bad" \
      || { echo "FAIL  $unit: the bad input does not apply"; status=1; continue; }
  fi
  cp "$dir/head/$file" "$dir/src/$unit.sv"

  sources=("$root/rtl/models/ICGx1_ASAP7_75t_R.v" "$root/rtl/common/clock_gate.sv")
  for extra in $(common_files "$unit"); do
    sources+=("$root/$extra")
  done
  sources+=("$dir/src/${unit}_base.sv" "$dir/src/$unit.sv" "$root/tests/equiv/gating/$unit.sv")

  {
    echo "[tasks]"
    echo "prove"
    echo "deep"
    echo
    echo "[options]"
    echo "prove: mode prove"
    echo "prove: depth $depth"
    echo "deep: mode bmc"
    echo "deep: depth ${deep:-$(deep_depth "$unit")}"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "prove: smtbmc yices"
    echo "deep: $(deep_engine "$unit")"
    echo
    echo "[script]"
    echo "read_verilog -formal $root/tests/equiv/gating/proof_clock.v"
    echo "read_slang --top gating_$unit ${sources[*]}"
    echo "prep -top gating_$unit"
    echo "deep: flatten"
    echo "deep: memory_map"
    echo "deep: setundef -zero -init"
  } > "$dir/$unit.sby"

  # Both runs go side by side, and a trace from either stops the other. Each runs from its own
  # folder, because two tasks of one file share a status database that neither may have set up
  # when the other writes to it (sqlite3 "no such table", seen on ref_xbar).
  unset pid_of code_of stopped
  declare -A pid_of=() code_of=() stopped=()
  for task in prove deep; do
    mkdir -p "$dir/$task"
    cp "$dir/$unit.sby" "$dir/$task/$unit.sby"
    (cd "$dir/$task" && exec timeout "${GATING_SECONDS:-3600}" sby -f "$unit.sby" "$task" > "$dir/$task.log" 2>&1) &
    pid_of[$task]=$!
  done
  running="prove deep"
  while [ -n "$running" ]; do
    pids=()
    for task in $running; do
      pids+=("${pid_of[$task]}")
    done
    wait -n -p finished "${pids[@]}"
    code=$?
    for task in $running; do
      [ "${pid_of[$task]}" = "$finished" ] && code_of[$task]=$code && running=${running/$task/}
    done
    running=$(echo $running)
    for task in prove deep; do
      if [ -n "${code_of[$task]:-}" ] && [ -z "${stopped[$task]:-}" ] \
          && grep -q "DONE (FAIL" "$dir/$task.log"; then
        for other in $running; do
          stopped[$other]=1
          kill "${pid_of[$other]}" 2>/dev/null
        done
      fi
    done
  done

  for task in prove deep; do
    if [ -n "${stopped[$task]:-}" ]; then
      echo "STOP  $unit $task: stopped after the trace of the other run"
      status=1
    else
      verdict "$dir/$task.log" "${code_of[$task]}" "$unit $task" || status=1
    fi
  done
done
exit $status
