#!/bin/bash
# Sequential equivalence of clock-gated units with their RTL before the gates, in SymbiYosys.
#
#   tests/equiv/gating.sh [--base REV] [--bad PATCH] [--depth N] OUT [UNIT..]
#
# The unit at REV (release 1.0.1 by default, the last RTL without these gates) is renamed
# UNIT_base and proved against the checkout's unit by the miter in tests/equiv/gating, with
# k-induction over the two-step clock of tests/equiv/gating/proof_clock.v. --bad applies a patch
# to the checkout's RTL first, for the bad input. Exit 0 only when every unit passed.

set -u

base=7ca03f0
bad=
depth=6
while [ $# -gt 0 ]; do
  case "$1" in
    --base) base=$2; shift 2 ;;
    --bad) bad=$(realpath "$2"); shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ]; then
  echo "usage: tests/equiv/gating.sh [--base REV] [--bad PATCH] [--depth N] OUT [UNIT..]" >&2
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
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_verilog -formal $root/tests/equiv/gating/proof_clock.v"
    echo "read_slang --top gating_$unit ${sources[*]}"
    echo "prep -top gating_$unit"
  } > "$dir/$unit.sby"

  (cd "$dir" && timeout "${GATING_SECONDS:-3600}" sby -f "$unit.sby" > sby.log 2>&1)
  code=$?
  verdict=$(grep -h "DONE" "$dir/sby.log" | tail -1)
  if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
    echo "PASS  $unit: ${verdict##*] }"
  else
    echo "FAIL  $unit (exit $code): ${verdict:-no verdict, see $dir/sby.log}"
    grep -h "failed assertion\|ERROR" "$dir/sby.log" | head -3
    status=1
  fi
done
exit $status
