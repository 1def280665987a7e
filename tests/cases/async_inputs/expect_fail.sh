#!/bin/sh
# usage: expect_fail.sh ROOT OUT REGISTER...
set -e
ROOT=$1
OUT=$2
shift 2
mkdir -p $OUT

if python3 checks/async_inputs.py --root $ROOT --out $OUT > $OUT/check.log; then
  cat $OUT/check.log
  echo "ASYNC INPUT FAULT FAIL: the check passes the RTL in $ROOT"
  exit 1
fi
grep "^ASYNC INPUT CHECK FAIL" $OUT/check.log
for register in "$@"; do
  if ! cut -d" " -f1 $OUT/check.log | grep -qxF "$register"; then
    echo "ASYNC INPUT FAULT FAIL: $register is not listed for $ROOT"
    exit 1
  fi
done
echo "ASYNC INPUT FAULT PASS: $# registers listed for $ROOT"
