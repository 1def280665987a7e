#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/clock_mux
out=${OUT:-$root/build/clock_mux}
# An argument replaces the host clock mux source.
mux=${1:-$root/rtl/cmb_clock_mux.sv}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# SIMULATE is the simulator command of tools/, which takes -f and --top.
if [ -z "$SIMULATE" ]; then
  echo "CLOCK MUX FAIL: SIMULATE is not set" >&2
  exit 1
fi
mkdir -p "$out"

# SLVT CELL MODELS
# The kit has models of its RVT cells only. The SLVT cells of the muxes have
# the same function, so renamed copies are made here at run time.
{
  echo '`timescale 1ns/10ps'
  for cell in ICGx2 AND2x2 OR3x4 OR2x4; do
    sed -n "/^module ${cell}_ASAP7_75t_R /,/^endmodule/p" \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  done
} | sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' > "$out/slvt_cells.v"

cat > "$out/files.f" <<LIST
$here/clock_mux_tb.sv
$mux
$root/rtl/cmb_fclk_mux.sv
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$out/slvt_cells.v
LIST

$SIMULATE -f "$out/files.f" --top clock_mux_tb > "$out/clock_mux.log" 2>&1 || true
grep -E "^(switch|FIGURE|ERROR|test mode|CLOCK MUX)" "$out/clock_mux.log" || true
grep -q "CLOCK MUX PASS" "$out/clock_mux.log"
