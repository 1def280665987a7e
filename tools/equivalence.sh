#!/bin/sh
set -eu
netlist=$1
stages=$2
work=$3
parameters=$4
shift 4

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved work folder with every input copied one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_flags=""
lib_list=""
for lib in $SLOW_LIBS; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
parameter_flags=""
if [ -n "$parameters" ]; then
  set -f
  pair=""
  for word in $parameters; do
    if [ -z "$pair" ]; then
      pair=$word
    else
      parameter_flags="$parameter_flags -G $pair=$word"
      pair=""
    fi
  done
  set +f
fi

# SCAN
# Scan flops are compared in functional mode, with scan_en held low. The scan
# outputs leave both designs, and the copy ties each scan input that is not yet
# stitched to 0, which functional mode never reads.
scan_flags=""
job_keys=""
if grep -q "SDFH" "$work/in/net.v"; then
  scan_flags="--remove-port scan_out"
  job_keys="constants: {scan_en: 0}"
  python3 - "$work/in/net.v" <<'SCAN'
import re
import sys

path = sys.argv[1]
text = open(path).read()
text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
text = re.sub(r"(\bscan_out\s*,\s*)|(,\s*scan_out\b(?=\s*[,)]))", "", text, count=1)

def tie(match):
    cell = match.group(0)
    if ".SI(" in cell:
        return cell
    return cell.replace("(", "(.SI(1'b0),\n    ", 1)

text = re.sub(r"\bSDFH\w+\s+\S+\s*\([^;]*;", tie, text)
open(path, "w").write(text)
SCAN
fi

# CLOCK GATES
# The hints of a gated synthesis name the keys that its proof needs, and are
# given in place of the stages. The layout ties every gate's SE pin to
# scan_en, so scan_en is held low for a gated netlist before it has scan
# flops too, and the gates then follow their enables alone.
gate_keys=""
if [ -f "$work/in/stages/hints.lec" ]; then
  gate_keys=$(sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec")
fi
if [ -n "$gate_keys" ]; then
  job_keys="constants: {scan_en: 0}
$gate_keys"
fi

# REFERENCE
gatesyn ref --top durban_cmb $lib_flags $parameter_flags $scan_flags \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 4
}

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'durban_cmb'
verilog_design2_top: 'durban_cmb'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['pclk5', 'pclk4', 'fclk', 'tclk']
control_rule: off
$job_keys
hints: ['in/stages']
budget_wall_s: $EQUIVALENCE_BUDGET_S
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
# The status is the checker's: 0 equal, 1 not equal, 2 no answer, and 3 or
# more for refused inputs or a failed run. A step before the proof that fails
# ends the script with 1 or 4 and writes no report.json.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -5 run.log
exit $status
