#!/bin/sh
# Runs one of the project's RTL benches (commit latency, four-state) on the RTL
# of design.json with the macro models and the kit's cell models.
#   rtl_sim.sh CASE LABEL PATTERN [FILE...]
# CASE names the folder tests/cases/CASE, which holds CASE_tb.sv with the top
# module CASE_tb. LABEL starts the bench's verdict line ("LABEL PASS"), and
# PATTERN selects the log lines that are printed. A FILE given after them
# replaces the source of the same name (a bad-input run uses this).
set -e
case_name=$1
label=$2
pattern=$3
shift 3
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/$case_name
out=${OUT:-$root/build/checks/$case_name}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# SIMULATE is the simulator command of tools/, which takes -f and --top.
if [ -z "$SIMULATE" ]; then
  echo "$label FAIL: SIMULATE is not set" >&2
  exit 1
fi
if [ ! -f "$here/${case_name}_tb.sv" ]; then
  echo "$label FAIL: no bench $here/${case_name}_tb.sv" >&2
  exit 1
fi
mkdir -p "$out"

# SOURCES
# RTL in the order of design.json, then the macro models.
sources=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
: > "$out/sources.f"
for file in $sources tb/fakeram7_256x256.sv tb/fakeram7_256x32.sv; do
  path=$root/$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      path=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
    fi
  done
  echo "$path" >> "$out/sources.f"
done

# CELL MODELS
# The kit has models of its RVT cells only. Cells of other thresholds that the
# RTL instantiates have the same function, so renamed copies are made here.
cat $(cat "$out/sources.f") | grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u > "$out/cells.txt"
{
  echo '`timescale 1ns/10ps'
  while read -r cell; do
    base=${cell%_ASAP7_75t_*}
    flavour=${cell##*_ASAP7_75t_}
    [ "$flavour" = R ] && continue
    sed -n "/^module ${base}_ASAP7_75t_R /,/^endmodule/p" "$cells"/asap7sc7p5t_*_RVT_TT_*.v \
      | sed "s/^module ${base}_ASAP7_75t_R /module ${cell} /"
  done < "$out/cells.txt"
} > "$out/flavour_cells.v"
while read -r cell; do
  if ! grep -q "^module $cell " "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$out/flavour_cells.v"; then
    echo "$label FAIL: no model of $cell" >&2
    exit 1
  fi
done < "$out/cells.txt"

{
  echo "+incdir+$root/tests/cases/common"
  echo "$here/${case_name}_tb.sv"
  cat "$out/sources.f"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "-v $out/flavour_cells.v"
  echo "-nospecify"
} > "$out/files.f"

$SIMULATE -f "$out/files.f" --top "${case_name}_tb" > "$out/$case_name.log" 2>&1 || true
grep -E "^($pattern|ERROR|$label)" "$out/$case_name.log" || true
grep -q "^$label PASS" "$out/$case_name.log"
