#!/usr/bin/env bash
# Sign-off of every level: the frozen and the patched partition side by side
# first, since each top's levels check reads its partition's run, then the two
# tops one after the other, because two top runs side by side at 7 jobs each
# outgrew the machine's 47 GB. With nothing open in tb/pending the runs
# take the release bars.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
release=--release
if grep -q '[^[:space:]]' tb/pending 2>/dev/null; then
  release=
fi
logs=build/signoff_logs
mkdir -p "$logs"

run() {
  signoff run "signoff/$1.toml" -j "$jobs" $release > "$logs/$1.log" 2>&1
  echo $? > "$logs/$1.status"
  echo "$1: $(tail -n 1 "$logs/$1.log")"
}

run dpa_panel &
run dpa_panel_eco &
wait
run dpa_top
run dpa_top_eco

status=0
for level in dpa_panel dpa_panel_eco dpa_top dpa_top_eco; do
  [ "$(cat "$logs/$level.status" 2>/dev/null)" = 0 ] || status=1
done
exit $status
