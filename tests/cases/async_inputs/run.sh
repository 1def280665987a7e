#!/bin/sh
set -e
OUT=${OUT:-build/checks/async_inputs_cases}
CASES=tests/cases/async_inputs
mkdir -p $OUT

# FAULT CASE
if python3 checks/async_inputs.py --design $CASES/fault.json --out $OUT/fault > $OUT/fault.log; then
  cat $OUT/fault.log
  echo "ASYNC INPUT CASES FAIL: the check passes the split abort and the request and rate samplers"
  exit 1
fi
for register in state flush_done request_seen u_sync_rate.stage1; do
  if ! cut -d" " -f1 $OUT/fault.log | grep -qxF "$register"; then
    cat $OUT/fault.log
    echo "ASYNC INPUT CASES FAIL: $register is not listed"
    exit 1
  fi
done

# MENDED CASE
if ! python3 checks/async_inputs.py --design $CASES/clean.json --out $OUT/clean > $OUT/clean.log; then
  cat $OUT/clean.log
  echo "ASYNC INPUT CASES FAIL: the mended case fails"
  exit 1
fi

# MISSING SOURCE
sed 's/async_case.sv/missing.sv/' $CASES/clean.json > $OUT/missing.json
if python3 checks/async_inputs.py --design $OUT/missing.json --out $OUT/missing > $OUT/missing.log; then
  echo "ASYNC INPUT CASES FAIL: the check passes without its source"
  exit 1
fi

echo "ASYNC INPUT CASES PASS: fault case listed, mended case clean, missing source fails"
