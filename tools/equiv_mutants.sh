#!/bin/bash
# The serializer start cluster with a mutant, against the released cluster, in eqcheck.
#
#   tools/equiv_mutants.sh [--threads N] [--wall SECONDS] [--mode MODE] OUT PATCH
#
# The cluster (tests/equiv/mutants/start_cluster.sv) is written by gatesyn ref from the released
# RTL (base) and from a copy with the mutant PATCH applied (head), and both references are proved
# against one gatesyn netlist of the mutated cluster, from a one-cycle reset with scan_en low.
# eqcheck reads word-level RTL on its golden side only, hence the netlist in the middle. The
# checker refuses paths through links and inputs in its own folder, so each job runs in the real
# folder with its inputs one level below. Exit 0 only when both passes passed.

set -u

threads=1
wall=1200
mode=reset
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: tools/equiv_mutants.sh [--threads N] [--wall SECONDS] [--mode MODE] OUT PATCH" >&2
  exit 2
fi

root=$(git rev-parse --show-toplevel) || exit 2
mkdir -p "$1" || exit 2
out=$(realpath "$1")
patch_file=$(realpath "$2") || exit 2
module=start_cluster
files="rtl/common/dpa_pkg.sv rtl/common/clock_gate.sv rtl/panel/refbuf.sv rtl/panel/ingress.sv start_cluster.sv"

libs_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=(
  "$libs_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$libs_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$libs_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
  "$libs_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  "$libs_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
)
lib_args=()
lib_list=
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "missing library $lib" >&2; exit 2; }
  lib_args+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

dir=$out/$(basename "$patch_file" .patch)
rm -rf "$dir"
mkdir -p "$dir/in" "$dir/base" "$dir/head"

# released and mutated sources
for side in base head; do
  (cd "$root" && tar -c rtl) | tar -x -C "$dir/$side" || exit 2
  cp "$root/tests/equiv/mutants/start_cluster.sv" "$dir/$side/"
done
patch --quiet -p1 -d "$dir/head" -i "$patch_file" || { echo "the mutant does not apply"; exit 1; }

# references and the netlist
for side in base head; do
  (cd "$dir/$side" && gatesyn ref --top "$module" "${lib_args[@]}" -o "../in/$side.v" \
    --findings "../in/$side.found" $files) > "$dir/ref_$side.log" 2>&1 \
    || { echo "reference of $side failed, see $dir"; exit 2; }
done
(cd "$dir/head" && gatesyn --top "$module" "${lib_args[@]}" --same-polarity --registers keep \
  --threads "$threads" --hints ../in/hints -o ../in/netlist.v $files) > "$dir/synth.log" 2>&1 \
  || { echo "synthesis failed, see $dir"; exit 2; }

status=0
for side in base head; do
  printf '%s\n' "input_paths:" \
    "  - ['in/$side.v', 'in/$side.v.boxes']" \
    "  - ['in/netlist.v', 'in/$side.v.boxes']" \
    "verilog_design1_top: '$module'" "verilog_design2_top: '$module'" \
    "liberty_files: [$lib_list]" \
    "mode: $mode" "golden_x: free" "coarse_cells: true" \
    "clock: ['clk']" "reset: {rst_n: 0}" "reset_cycles: 1" \
    "hints: ['in/hints']" "threads: $threads" "budget_wall_s: $wall" \
    "report_json: 'report_$side.json'" "log_file: 'eqcheck_$side.log'" > "$dir/job_$side.yaml"
  start_time=$(date +%s)
  (cd "$dir" && eqcheck --config "job_$side.yaml" > "run_$side.log" 2>&1)
  code=$?
  echo "$side RTL against the mutated netlist: exit $code in $(( $(date +%s) - start_time )) s, $(grep -h 'Verdict' "$dir/run_$side.log" | head -1)"
  [ $code -eq 0 ] || status=1
done
exit $status
