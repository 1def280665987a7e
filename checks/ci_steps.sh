#!/bin/bash
# Runs each continuous-integration step in turn, keeps going after a failure, and closes with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

for step in "$@"; do
  log="$log_dir/${step//[^A-Za-z0-9_-]/_}.log"
  start=$(date +%s)
  if make --no-print-directory $step > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
