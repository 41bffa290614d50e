#!/bin/bash
# Sequential equivalence of the clock-gated units with their RTL before the gates.
#
#   tools/equiv_gating.sh [--base REV] [--bad PATCH] [--threads N] [--wall SECONDS] OUT [MODULE..]
#
# Each unit is proved at its ports from a one-cycle reset, with scan_en held low, against its RTL
# at REV (release 1.0.1 by default, the last RTL without these gates). eqcheck reads
# word-level RTL on its golden side only, so the unit's RTL at REV and in this checkout are each
# written by gatesyn ref and proved against one gatesyn netlist of the checkout (base = netlist =
# head). --bad applies a patch to the checkout's RTL first, for the bad input. The checker refuses
# paths through links and inputs in its own folder, so each job runs in the real folder with its
# inputs one level below. Exit 0 only when every proof of every unit passed.

set -u

base=7ca03f0
bad=
threads=4
wall=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --base) base=$2; shift 2 ;;
    --bad) bad=$(realpath "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ]; then
  echo "usage: tools/equiv_gating.sh [--base REV] [--bad PATCH] [--threads N] [--wall SECONDS] OUT [MODULE..]" >&2
  exit 2
fi

root=$(git rev-parse --show-toplevel) || exit 2
mkdir -p "$1" || exit 2
out=$(realpath "$1")
shift
modules=("$@")
# ingress, ref_xbar and ref_store give no answer here within the budget, because their gated
# registers differ from the ungated ones by name or by content where nothing reads them. They are
# proved in tests/equiv/gating.sh.
[ ${#modules[@]} -gt 0 ] || modules=(refbuf ref_capture coef_bus)

libs_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=(
  "$libs_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$libs_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$libs_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
  "$libs_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  "$libs_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$libs_dir/fakeram7_256x256.lib"
)
lib_args=()
lib_list=
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "missing library $lib" >&2; exit 2; }
  lib_args+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

sources_of() {
  case "$1" in
    ingress) echo rtl/common/dpa_pkg.sv rtl/common/clock_gate.sv rtl/panel/ingress.sv ;;
    refbuf) echo rtl/common/clock_gate.sv rtl/panel/refbuf.sv ;;
    ref_xbar) echo rtl/common/clock_gate.sv rtl/top/ref_xbar.sv ;;
    ref_capture) echo rtl/common/clock_gate.sv rtl/top/ref_assembler.sv rtl/top/ref_capture.sv ;;
    ref_store) echo rtl/common/clock_gate.sv rtl/common/sram_256x256.sv rtl/top/ref_store.sv ;;
    coef_bus) echo rtl/common/clock_gate.sv rtl/top/coef_bus.sv ;;
    *) return 1 ;;
  esac
}

# job file of one pass: golden reference against the netlist
write_job() {
  local side=$1 dir=$2
  printf '%s\n' "input_paths:" \
    "  - ['in/$side.v', 'in/$side.v.boxes']" \
    "  - ['in/netlist.v', 'in/$side.v.boxes']" \
    "verilog_design1_top: '$module'" "verilog_design2_top: '$module'" \
    "liberty_files: [$lib_list]" \
    "mode: replace" "golden_x: free" "coarse_cells: true" \
    "clock: ['clk']" "reset: {rst_n: 0}" "reset_cycles: 1" \
    "constants: {scan_en: 0}" "hints: ['in/hints']" \
    "threads: $threads" "budget_wall_s: $wall" \
    "report_json: 'report_$side.json'" "log_file: 'eqcheck_$side.log'" > "$dir/job_$side.yaml"
}

status=0
for module in "${modules[@]}"; do
  files=$(sources_of "$module") || { echo "$module: unknown unit"; status=1; continue; }
  dir=$out/$module
  rm -rf "$dir"
  mkdir -p "$dir/in" "$dir/base" "$dir/head"

  # both RTL versions, the checkout's with the bad patch if one is given
  (cd "$root" && git archive "$base" rtl) | tar -x -C "$dir/base" || { status=1; continue; }
  (cd "$root" && tar -c rtl) | tar -x -C "$dir/head" || { status=1; continue; }
  # The unit at REV gets the scan_en input that the gates brought, unread, so that the ports match.
  unit_file=${files##* }
  sed -i 's/^\( *input  *logic  *\)rst_n,$/&\n\1scan_en,/' "$dir/base/$unit_file"
  grep -q '^ *input  *logic  *scan_en,$' "$dir/base/$unit_file" \
    || { echo "$module: no scan_en input added at $base"; status=1; continue; }
  if [ -n "$bad" ]; then
    patch --quiet -p1 -d "$dir/head" -i "$bad" || { echo "$module: bad patch does not apply"; status=1; continue; }
  fi

  # references and the netlist
  ok=1
  for side in base head; do
    (cd "$dir/$side" && gatesyn ref --top "$module" "${lib_args[@]}" -o "../in/$side.v" \
      --findings "../in/$side.found" $files) > "$dir/ref_$side.log" 2>&1 || ok=0
  done
  (cd "$dir/head" && gatesyn --top "$module" "${lib_args[@]}" --same-polarity --registers keep \
    --threads "$threads" --hints ../in/hints -o ../in/netlist.v $files) > "$dir/synth.log" 2>&1 || ok=0
  if [ $ok -eq 0 ]; then
    echo "$module: reference or synthesis failed, see $dir"
    status=1
    continue
  fi

  for side in base head; do
    write_job "$side" "$dir"
    (cd "$dir" && eqcheck --config "job_$side.yaml" > "run_$side.log" 2>&1)
    code=$?
    echo "$module: $side RTL against the netlist: exit $code, $(grep -h 'Verdict' "$dir/run_$side.log" | head -1)"
    [ $code -eq 0 ] || status=1
  done
done
exit $status
