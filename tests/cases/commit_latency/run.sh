#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/commit_latency
out=${OUT:-$root/build/checks/commit_latency}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# SIMULATE is the simulator command of tools/, which takes -f and --top.
if [ -z "$SIMULATE" ]; then
  echo "COMMIT LATENCY FAIL: SIMULATE is not set" >&2
  exit 1
fi
mkdir -p "$out"

# SOURCES
# RTL in the order of design.json, then the macro models. A file given as an
# argument replaces the source of the same name.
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
    echo "COMMIT LATENCY FAIL: no model of $cell" >&2
    exit 1
  fi
done < "$out/cells.txt"

{
  echo "$here/commit_latency_tb.sv"
  cat "$out/sources.f"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "-v $out/flavour_cells.v"
  echo "-nospecify"
} > "$out/files.f"

$SIMULATE -f "$out/files.f" --top commit_latency_tb > "$out/commit_latency.log" 2>&1 || true
grep -E "^(gen[45]|FIGURE|ERROR|COMMIT LATENCY)" "$out/commit_latency.log" || true
grep -q "^COMMIT LATENCY PASS" "$out/commit_latency.log"
