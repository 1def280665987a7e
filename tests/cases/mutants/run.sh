#!/bin/sh
# run.sh [proofs] [benches], both when none is named
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/mutants
out=${OUT:-$root/build/checks/mutants}
parts=${*:-proofs benches}
failed=0

fail() {
  echo "MUTANTS FAIL: $*"
  failed=1
}

# A copy of rtl/ with one patch applied
patched_rtl() {
  name=$1
  patch_file=$2
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! (cd "$out/$name" && patch -s -p1 < "$here/$patch_file"); then
    fail "$patch_file does not apply to rtl/"
  fi
}

# PROOFS
# Each sby task runs in a folder of its own. A proof or cover must pass, and a
# fault must fail with a counterexample. Mutant 28 is not equivalent cycle for
# cycle, so its miter must fail too.
prove() {
  file=$1
  task=$2
  expect=$3
  verdict=$out/proofs/${file}_$task.verdict
  (cd "$out/src" && timeout 3600 sby -f -d "$out/proofs/${file}_$task" "$file.sby" "$task" > "$out/proofs/${file}_$task.log" 2>&1)
  status=$(cut -d ' ' -f 1 "$out/proofs/${file}_$task/status" 2>/dev/null)
  if [ "$status" = "$expect" ]; then
    echo "$file $task: $status as expected" > "$verdict"
  else
    echo "MUTANTS FAIL: $file $task: ${status:-no status} where $expect was expected, see $out/proofs/${file}_$task.log" > "$verdict"
  fi
}

if echo "$parts" | grep -q proofs; then
  if ! command -v sby > /dev/null; then
    fail "sby is not installed"
  else
    rm -rf "$out/src" "$out/proofs"
    mkdir -p "$out/src" "$out/proofs"
    cp "$root/rtl/cmb_sync.sv" "$root/rtl/cmb_reset_sync.sv" "$root/rtl/cmb_async_fifo.sv" "$out/src/"
    cp "$here"/*.sv "$here"/*.v "$here"/*.sby "$out/src/"

    # Mutated FIFOs, renamed so that they stand beside the original
    for entry in m94_read_hold:mutant m28_request_edge:mutant fifo_without_handshake:fault; do
      name=${entry%%:*}
      patched_rtl "$name" "$name.patch"
      sed "s/^module cmb_async_fifo #(/module cmb_async_fifo_${entry##*:} #(/" "$out/$name/rtl/cmb_async_fifo.sv" > "$out/src/$name.sv"
    done

    prove reset_order design PASS &
    prove reset_order reach PASS &
    prove reset_order fault FAIL &
    wait
    prove fifo_miter result PASS &
    prove fifo_miter result_reach PASS &
    prove fifo_miter result_fault FAIL &
    wait
    prove fifo_miter address FAIL &
    prove address_fifo design PASS &
    prove address_fifo mutant PASS &
    prove address_fifo reach PASS &
    prove address_fifo fault FAIL &
    wait
    cat "$out"/proofs/*.verdict
    if grep -q "^MUTANTS FAIL" "$out"/proofs/*.verdict; then
      failed=1
    fi
  fi
fi

# BENCHES
# The bench on a patched copy of the RTL must fail in the runs named, from a
# zero start or from the start given third (1 to 4 or ones).
bench_fails() {
  name=$1
  runs=$2
  start=${3:-}
  patched_rtl "$name" "$name.patch"
  files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  rtl=""
  for file in $files; do
    rtl="$rtl $out/$name/$file"
  done
  (cd "$root" && RTL_FILES="$rtl" BUILD_DIR="$out/$name/bench" ONLY="$runs" RANDOM_STARTS="${start:-1 2 3 4 ones}" sh tb/run.sh > "$out/$name/bench.log" 2>&1)
  for run in $runs; do
    label=$run
    if [ -n "$start" ]; then
      label="$run (start $start)"
    fi
    if grep -q "^FAIL $label:" "$out/$name/bench.log"; then
      echo "$name: $(grep -m 1 "^FAIL $label:" "$out/$name/bench.log" | cut -c 1-200)"
    else
      fail "$name: run $label did not fail, see $out/$name/bench.log"
    fi
  done
}

if echo "$parts" | grep -q benches; then
  bench_fails m104_valid_enable "workload por"
  bench_fails m100_burst_length "ordering"
  bench_fails m100_burst_length "errors_config" ones
fi

if [ $failed -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit $failed
