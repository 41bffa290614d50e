#!/usr/bin/env bash
# Scan shift check of one level: the chains are traced in the netlist, then patterns are
# shifted through them in the simulator. Both steps always run, and either one fails the check.
#
#   scan_check.sh DIR TRACER_ARGUMENTS... -- SIMULATION_COMMAND...
#
# DIR receives the bench includes (scan_chains.svh, scan_dut.svh).
set -u

dir=$1
shift
tracer=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tracer+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "CHECK FAIL scan shift: no simulation command given"
  exit 1
fi
shift

rm -f "$dir/scan_chains.svh" "$dir/scan_dut.svh"
python3 "$(dirname "$0")/scan_chains.py" "${tracer[@]}" --include "$dir/scan_chains.svh"
traced=$?
if [ ! -f "$dir/scan_chains.svh" ] || [ ! -f "$dir/scan_dut.svh" ]; then
  echo "CHECK FAIL scan shift: the netlist gave no chains to shift"
  exit 1
fi

"$@"
shifted=$?
[ "$traced" -eq 0 ] && [ "$shifted" -eq 0 ]
