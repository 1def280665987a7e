#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/four_state_netlist
out=${OUT:-$root/build/checks/four_state_netlist}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
netlist=$1
shift
rates=${*:-gen5 gen4}

fail() {
  echo "FOUR STATE NETLIST FAIL $netlist: $*"
  exit 1
}

# SIMULATE is the simulator command of tools/, which takes -f and --top.
[ -n "$SIMULATE" ] || fail "SIMULATE is not set"
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist"
[ -d "$cells" ] || fail "no cell models in $cells"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# The kit has models of its RVT cells only. LVT and SLVT cells of the netlist
# have the same function, so renamed copies are made here.
grep -o '^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "$netlist" | tr -d ' ' | sort -u > "$out/cells.txt"
{
  echo '`timescale 1ns/10ps'
  while read -r cell; do
    base=${cell%_ASAP7_75t_*}
    flavour=${cell##*_ASAP7_75t_}
    [ "$flavour" = R ] && continue
    sed -n "/^module ${base}_ASAP7_75t_R /,/^endmodule/p" "$cells"/asap7sc7p5t_*_RVT_TT_*.v \
      | sed "s/^module ${base}_ASAP7_75t_R /module ${cell} /"
    grep -q "^module ${base}_ASAP7_75t_R;" "$cells/empty.v" && printf 'module %s;\nendmodule\n' "$cell"
  done < "$out/cells.txt"
} > "$out/flavour_cells.v"
while read -r cell; do
  grep -q "^module $cell[ ;(]" "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" "$out/flavour_cells.v" ||
    fail "no model of $cell"
done < "$out/cells.txt"

# CLOCK GATES
python3 "$here/clock_gates.py" --netlist "$netlist" --models "$cells" --include "$out/clock_gates.svh" ||
  fail "the clock gates of the netlist could not be listed"

{
  echo "+incdir+$root/tests/cases/common"
  echo "+incdir+$out"
  echo "$here/four_state_netlist_tb.sv"
  echo "$netlist"
  echo "$root/tb/fakeram7_256x256.sv"
  echo "$root/tb/fakeram7_256x32.sv"
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" "$out/flavour_cells.v"; do
    echo "-v $file"
  done
  echo "-nospecify"
} > "$out/files.f"

# RUNS
# Each rate starts from unknown state in a run of its own and switches to
# the other rate after the resets.
failed=""
for rate in $rates; do
  case $rate in
    gen5|gen4) ;;
    *) fail "unknown rate $rate" ;;
  esac
  log=$out/$rate.log
  start=$(date +%s)
  timeout 3600 $SIMULATE -f "$out/files.f" --top four_state_netlist_tb "+$rate" > "$log" 2>&1
  status=$?
  echo "$rate: exit status $status after $(($(date +%s) - start)) s, log $log"
  grep -E "^(gen4|gen5|control|clock gates|note|ERROR|bench)" "$log" | head -60
  if [ $status -ne 0 ] || ! grep -q "^bench pass" "$log"; then
    [ $status -eq 124 ] && echo "$rate: the simulator ran past 3,600 s"
    grep -q "bench fail" "$log" || tail -20 "$log"
    failed="$failed $rate"
  fi
done

if [ -n "$failed" ]; then
  fail "unknown state or no result in$failed"
fi
echo "FOUR STATE NETLIST PASS $netlist ($rates)"
