#!/bin/bash
# Mutant proofs and witnesses of the partition in SymbiYosys.
#
#   tests/equiv/mutants/run.sh [--source DIR] [--depth N] OUT UNIT PATCH
#
# UNIT is start (ingress, reference buffer and start logic, k-induction over the two-step clock
# of tests/equiv/gating/proof_clock.v). PATCH is a mutant from tests/cases, applied to a copy of
# the unit's file from DIR (the checkout by default). Exit 0 only when the proof passed.

set -u

source_dir=
depth=
while [ $# -gt 0 ]; do
  case "$1" in
    --source) source_dir=$(realpath "$2"); shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: tests/equiv/mutants/run.sh [--source DIR] [--depth N] OUT UNIT PATCH" >&2
  exit 2
fi

root=$(git rev-parse --show-toplevel) || exit 2
mkdir -p "$1" || exit 2
out=$(realpath "$1")
unit=$2
patch_file=$(realpath "$3") || exit 2
name=$(basename "$patch_file" .patch)
here=$root/tests/equiv/mutants

# unit settings
case "$unit" in
  start)
    module=ingress
    file=rtl/panel/ingress.sv
    [ -n "$source_dir" ] || source_dir=$root
    [ -n "$depth" ] || depth=6
    mode=prove
    multiclock=on
    sources=("$source_dir/rtl/common/dpa_pkg.sv" "$root/rtl/models/ICGx1_ASAP7_75t_R.v"
             "$source_dir/rtl/common/clock_gate.sv" "$source_dir/rtl/panel/refbuf.sv")
    ;;
  *)
    echo "FAIL  $unit: unknown unit"
    exit 2
    ;;
esac
[ -f "$source_dir/$file" ] || { echo "FAIL  $unit: no $file in $source_dir"; exit 2; }

dir=$out/${unit}_$name
rm -rf "$dir"
mkdir -p "$dir/src" "$dir/mutant/$(dirname "$file")"

# released unit and mutated copy
cp "$source_dir/$file" "$dir/src/$module.sv"
cp "$source_dir/$file" "$dir/mutant/$file"
patch --quiet -p1 -d "$dir/mutant" -i "$patch_file" \
  || { echo "FAIL  $unit $name: the mutant does not apply"; exit 1; }
sed "s/^module $module\b/module ${module}_mutant/" "$dir/mutant/$file" > "$dir/src/${module}_mutant.sv"
grep -q "^module ${module}_mutant\b" "$dir/src/${module}_mutant.sv" \
  || { echo "FAIL  $unit $name: no module $module"; exit 1; }
sources+=("$dir/src/$module.sv" "$dir/src/${module}_mutant.sv" "$here/$unit.sv")

{
  echo "[options]"
  echo "mode $mode"
  echo "depth $depth"
  echo "multiclock $multiclock"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  if [ "$multiclock" = on ]; then
    echo "read_verilog -formal $root/tests/equiv/gating/proof_clock.v"
  fi
  echo "read_slang --top mutant_$unit ${sources[*]}"
  echo "prep -top mutant_$unit"
} > "$dir/$unit.sby"

start_time=$(date +%s)
(cd "$dir" && timeout "${MUTANT_SECONDS:-3600}" sby -f "$unit.sby" > sby.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start_time ))
verdict=$(grep -h "DONE" "$dir/sby.log" | tail -1)
if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$dir/sby.log"; then
  echo "PASS  $unit $name in $seconds s: ${verdict##*] }"
  exit 0
fi
echo "FAIL  $unit $name (exit $code) in $seconds s: ${verdict:-no verdict, see $dir/sby.log}"
grep -h "summary:   failed assertion\|ERROR" "$dir/sby.log" | sed 's/.*failed assertion [^ ]* at .*\/\([^/]*\) step/  \1 step/' | sort -u | head -4
trace=$(find "$dir" -name trace.vcd | head -1)
[ -z "$trace" ] || echo "  trace $trace"
exit 1
