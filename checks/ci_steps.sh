#!/bin/bash
# Runs the continuous-integration steps and closes with a count.
# Each argument is a lane: steps joined by commas run in turn, and the lanes
# run side by side. A step runs even when an earlier one failed. Each step's
# result is printed in lane order once every lane has ended.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/lane_*.result

run_lane() {
  local lane=$1 steps=$2 step log start
  local result="$log_dir/lane_$lane.result"
  : > "$result"
  for step in ${steps//,/ }; do
    log="$log_dir/${step//[^A-Za-z0-9_-]/_}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log" 2>&1; then
      echo "PASS $step lane $lane ($(( $(date +%s) - start )) s)" >> "$result"
    else
      echo "FAIL $step lane $lane ($(( $(date +%s) - start )) s), last lines of $log:" >> "$result"
      tail -n 25 "$log" | sed 's/^/    /' >> "$result"
    fi
  done
  echo "END lane $lane" >> "$result"
}

lanes=0
pids=""
for steps in "$@"; do
  lanes=$((lanes + 1))
  run_lane "$lanes" "$steps" &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done

passed=0
failed=0
failures=""
for lane in $(seq 1 "$lanes"); do
  result="$log_dir/lane_$lane.result"
  # A lane that ended early (killed, or a shell error) fails as a whole.
  if ! grep -q "^END lane $lane$" "$result" 2>/dev/null; then
    echo "FAIL lane $lane did not run to its end"
    failed=$((failed + 1))
    failures="$failures lane-$lane"
  fi
  if [ -f "$result" ]; then
    grep -v "^END lane" "$result"
    n=$(grep -c "^PASS " "$result")
    passed=$((passed + n))
    for step in $(sed -n 's/^FAIL \([^ ]*\) lane .*/\1/p' "$result"); do
      failed=$((failed + 1))
      failures="$failures $step"
    done
  fi
done

expected=0
for steps in "$@"; do
  for step in ${steps//,/ }; do
    expected=$((expected + 1))
  done
done
if [ $((passed + failed)) -lt "$expected" ]; then
  echo "only $((passed + failed)) of $expected steps have a result"
  failed=$((failed + 1))
  failures="$failures missing-results"
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
