#!/bin/sh
# run_rel14.sh SOURCE [proofs] [benches]: the verdicts on the survivors of the
# 1.4 draw, on the 1.4 copy of the RTL and bench in SOURCE
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/mutants
source=$(cd "$1" && pwd)
shift
out=${OUT:-$root/build/rel14/checks/mutants}
# The proofs and benches run in other folders, so the output folder is made
# absolute first.
mkdir -p "$out"
out=$(cd "$out" && pwd)
parts=${*:-proofs benches}
failed=0

fail() {
  echo "MUTANTS FAIL: $*"
  failed=1
}

# A copy of the 1.4 RTL and bench with one patch applied
patched_copy() {
  name=$1
  patch_file=$2
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$source/rtl" "$source/tb" "$source/design.json" "$out/$name/"
  if ! (cd "$out/$name" && patch -s -p1 < "$here/rel14/$patch_file"); then
    fail "$patch_file does not apply to the 1.4 RTL"
  fi
}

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

# PROOFS
# The 1.x proofs run on the 1.4 synchronizers and FIFO. The FIFO that the
# request-edge mutant and the fault change is the 1.4 one, and the read-hold
# proof of 1.x is not run, since that mutant is not in this draw.
if echo "$parts" | grep -q proofs; then
  if ! command -v sby > /dev/null; then
    fail "sby is not installed"
  else
    rm -rf "$out/src" "$out/proofs"
    mkdir -p "$out/src" "$out/proofs"
    cp "$source/rtl/cmb_sync.sv" "$source/rtl/cmb_reset_sync.sv" "$source/rtl/cmb_async_fifo.sv" "$out/src/"
    cp "$here"/*.sv "$here"/*.v "$here"/*.sby "$here"/rel14/*.sv "$here"/rel14/*.sby "$out/src/"
    for entry in rel14_m29_request_edge:m28_request_edge:mutant rel14_fifo_without_handshake:fifo_without_handshake:fault; do
      name=${entry%%:*}
      rest=${entry#*:}
      patched_copy "$name" "$name.patch"
      sed "s/^module cmb_async_fifo #(/module cmb_async_fifo_${rest#*:} #(/" "$out/$name/rtl/cmb_async_fifo.sv" > "$out/src/${rest%%:*}.sv"
    done
    # fifo_miter.sby lists the read-hold mutant of 1.x among its files. Its
    # tasks are not run here, so an unchanged copy stands in for the file.
    sed "s/^module cmb_async_fifo #(/module cmb_async_fifo_mutant #(/" "$source/rtl/cmb_async_fifo.sv" > "$out/src/m94_read_hold.sv"

    prove reset_copies design PASS &
    prove reset_copies reach PASS &
    prove reset_copies fault FAIL &
    prove reset_order design PASS &
    prove reset_order reach PASS &
    prove reset_order fault FAIL &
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
# The 1.4 bench on a patched copy must fail in the runs named, from a zero
# start.
bench_fails() {
  name=$1
  runs=$2
  patched_copy "$name" "$name.patch"
  (cd "$out/$name" && BUILD_DIR="$out/$name/bench" ONLY="$runs" RANDOM_STARTS=" " sh tb/run.sh > "$out/$name/bench.log" 2>&1)
  for run in $runs; do
    if grep -q "^FAIL $run:" "$out/$name/bench.log"; then
      echo "$name: $(grep -m 1 "^FAIL $run:" "$out/$name/bench.log" | cut -c 1-200)"
    else
      fail "$name: run $run did not fail, see $out/$name/bench.log"
    fi
  done
}

if echo "$parts" | grep -q benches; then
  bench_fails rel14_m25_doorbell_queue "flush_gen5 flush_gen4"
  bench_fails rel14_m28_write_first "workload"
fi

if [ $failed -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit $failed
