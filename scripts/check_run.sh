#!/usr/bin/env bash
# Runs one of the project's own checks with a time limit and prints its PASS or FAIL line.
#
#   check_run.sh NAME LOG [--bad TEXT] -- COMMAND...
#
# A check passes when the command exits 0 and prints a "CHECK PASS" line and no "CHECK FAIL".
# With --bad the command runs on a bad input, and the line is PASS only if the check failed
# with TEXT in its log: a crash, a time-out or a pass on a bad input is a FAIL.
set -u

name=$1
log=$2
shift 2
bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=$2
  shift 2
fi
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "FAIL  $name: no command given"
  exit 1
fi
shift

seconds=${CHECK_SECONDS:-900}
mkdir -p "$(dirname "$log")"
start=$SECONDS
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))
passes=$(grep -c "^CHECK PASS" "$log")
fails=$(grep -c "CHECK FAIL" "$log")

reason=""
if [ "$status" -eq 124 ]; then
  reason="time-out after $seconds s"
elif [ "$status" -eq 126 ] || [ "$status" -eq 127 ]; then
  reason="the command could not be started (exit $status)"
elif [ -z "$bad" ]; then
  if [ "$status" -ne 0 ]; then
    reason="exit status $status"
  elif [ "$fails" -ne 0 ]; then
    reason="$fails CHECK FAIL lines"
  elif [ "$passes" -eq 0 ]; then
    reason="no CHECK PASS line"
  fi
else
  if [ "$status" -eq 0 ] || [ "$fails" -eq 0 ]; then
    reason="the bad input passed"
  elif ! grep -qF -- "$bad" "$log"; then
    reason="the bad input failed, but not with \"$bad\""
  fi
fi

if [ -z "$reason" ]; then
  if [ -n "$bad" ]; then
    echo "PASS  $name ($elapsed s): failed as it must, with \"$bad\""
  else
    echo "PASS  $name ($elapsed s)"
  fi
  [ -z "$bad" ] && grep -h "^FIGURE" "$log" | sed 's/^/      /'
  exit 0
fi

echo "FAIL  $name ($elapsed s): $reason, log $log"
grep -h "CHECK FAIL\|^FAIL:\|fault:" "$log" | head -n 10 | sed 's/^/      /'
tail -n 5 "$log" | sed 's/^/      | /'
exit 1
