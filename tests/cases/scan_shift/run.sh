#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/scan_shift
out=${OUT:-$root/build/checks/scan_shift}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
layout=$1
chains=$2

# SIMULATE is the simulator command of tools/, which takes -f and --top.
if [ -z "$SIMULATE" ]; then
  echo "SCAN SHIFT FAIL: SIMULATE is not set" >&2
  exit 1
fi
if [ ! -f "$layout" ] || [ ! -f "$chains" ]; then
  echo "SCAN SHIFT FAIL: netlist or DEF '$layout' and chain list '$chains' are needed" >&2
  exit 1
fi
mkdir -p "$out"

# NETLIST
case $layout in
  *.def)
    netlist=$out/$(basename "$layout" .def).v
    SCAN_DEF=$layout SCAN_NETLIST=$netlist openroad -no_init -exit tests/cases/scan_shift/write_netlist.tcl \
      > "$out/write_netlist.log" 2>&1 || { echo "SCAN SHIFT FAIL: no netlist written from $layout" >&2; exit 1; }
    ;;
  *)
    netlist=$layout
    ;;
esac
echo "netlist $netlist, chains $chains"

# CHAINS
# Order, length and inversion of every chain, traced in the netlist, and the
# lockup latch that the bench watches.
python3 "$here/scan_chains.py" --netlist "$netlist" --chains "$chains" --plusargs "$out/chains.f" ||
  { echo "SCAN SHIFT FAIL: tracing the chains of $netlist found the errors above" >&2; exit 1; }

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
    grep -q "^module ${base}_ASAP7_75t_R;" "$cells/empty.v" && echo "module ${cell};" && echo "endmodule"
  done < "$out/cells.txt"
} > "$out/flavour_cells.v"
while read -r cell; do
  if ! grep -q "^module $cell[ ;]" "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" "$out/flavour_cells.v"; then
    echo "SCAN SHIFT FAIL: no model of $cell" >&2
    exit 1
  fi
done < "$out/cells.txt"

{
  cat "$out/chains.f"
  echo "$here/scan_shift_tb.sv"
  echo "$netlist"
  echo "$root/tb/fakeram7_256x256.sv"
  echo "$root/tb/fakeram7_256x32.sv"
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" "$out/flavour_cells.v"; do
    echo "-v $file"
  done
  echo "-nospecify"
} > "$out/files.f"

$SIMULATE -f "$out/files.f" --top scan_shift_tb > "$out/scan_shift.log" 2>&1 || true
grep -E "^(chain|lockup|clocks|ERROR|SCAN SHIFT)" "$out/scan_shift.log" || true
grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"
