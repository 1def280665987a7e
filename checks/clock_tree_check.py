#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

# The mode's rate clock is defined on its port and propagated through the
# mux, with no generated clock: OpenSTA counts a generated clock's network
# latency from its master's port and then adds the source latency again.
# The clock ports are driven as the constraints drive every input.
SESSION = """
source flow/settings.tcl
read_physical
read_libraries
read_def {def_file}
create_clock -name hclk -period {period} [get_ports {port}]
create_clock -name fclk -period 1250 [get_ports fclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {{pclk5 pclk4 fclk}}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *{deselected}] -filter "name == ENA"]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
set_wire_values
{parasitics}
puts "CLOCK LATENCY"
report_clock_latency -digits 1
puts "CLOCK SKEW"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
"""

MODES = {
    "gen5": {"port": "pclk5", "period": 1000, "deselected": "u_icg_pclk4"},
    "gen4": {"port": "pclk4", "period": 2000, "deselected": "u_icg_pclk5"},
}


def run_mode(args, mode, work):
    # Routed layouts are extracted and read back from a parasitics file, as
    # sign-off reads them; placed ones are estimated.
    parasitics = "estimate_parasitics -placement"
    if args.parasitics == "routing":
        spef = os.path.abspath(os.path.join(work, "%s.spef" % mode))
        parasitics = ("extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules\n"
                      "write_spef %s\nread_spef %s" % (spef, spef))
    script = os.path.join(work, "%s.tcl" % mode)
    with open(script, "w") as handle:
        handle.write(SESSION.format(def_file=os.path.abspath(args.def_file), parasitics=parasitics, **MODES[mode]))
    log = open(os.path.join(work, "%s.log" % mode), "w")
    return subprocess.Popen(["openroad", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT), log.name


def session_output(process, log_name, mode, timeout):
    process.wait(timeout=timeout)
    text = open(log_name).read()
    if process.returncode != 0 or "CLOCK SKEW" not in text:
        raise RuntimeError("timing session of %s failed (exit %d): %s" % (mode, process.returncode, text[-800:]))
    return text


def latencies(text):
    """Rise latency (min, max) of each clock, source latency included."""
    found = {}
    section = text.split("CLOCK LATENCY", 1)[1].split("CLOCK SKEW", 1)[0]
    for block in re.split(r"^Clock ", section, flags=re.M)[1:]:
        name = block.split()[0]
        rise = block.split("rise -> rise", 1)[1].split("fall -> fall", 1)[0] if "rise -> rise" in block else ""
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", rise, re.M)
        if match:
            found[name] = (float(match.group(1)), float(match.group(2)))
    return found


def skews(text):
    """Largest setup or hold skew of each clock between registers on a path.
    The report prints the hold CRPR with the sign of the setup one, so the
    credit is taken off the size of the difference for both."""
    found = {}
    section = text.split("CLOCK SKEW", 1)[1]
    for block in re.split(r"^Clock ", section, flags=re.M)[1:]:
        name = block.split()[0]
        source = re.search(r"^\s*(-?[\d.]+)\s+source latency", block, re.M)
        target = re.search(r"^\s*(-?[\d.]+)\s+target latency", block, re.M)
        crpr = re.search(r"^\s*(-?[\d.]+)\s+CRPR", block, re.M)
        if source and target and crpr:
            skew = max(0.0, abs(float(source.group(1)) + float(target.group(1))) - abs(float(crpr.group(1))))
            found[name] = max(found.get(name, 0.0), skew)
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of a layout at the slow corner")
    parser.add_argument("def_file")
    parser.add_argument("--modes", default="gen5,gen4", help="rate modes, each with its pclk port through the mux")
    parser.add_argument("--parasitics", choices=["placement", "routing"], default="placement")
    parser.add_argument("--hclk-insertion", type=float, default=380.0, help="ps, from the pclk ports")
    parser.add_argument("--fclk-insertion", type=float, default=350.0, help="ps, from the fclk port")
    parser.add_argument("--skew", type=float, default=80.0, help="ps, in each clock domain")
    parser.add_argument("--work", default=None, help="folder for the session scripts and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print("FAIL  layout %s is missing" % args.def_file)
        return 1
    work = args.work or tempfile.mkdtemp(prefix="clock_tree_check_")
    os.makedirs(work, exist_ok=True)
    limits = {"hclk": args.hclk_insertion, "fclk": args.fclk_insertion}
    failures = 0
    modes = args.modes.split(",")
    sessions = {mode: run_mode(args, mode, work) for mode in modes}
    for mode in modes:
        try:
            text = session_output(*sessions[mode], mode, args.timeout)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print("FAIL  %s: %s" % (mode, error))
            failures += 1
            continue
        latency = latencies(text)
        skew = skews(text)
        for clock, limit in limits.items():
            if clock not in latency or clock not in skew:
                print("FAIL  %s: no latency or skew reported for %s" % (mode, clock))
                failures += 1
                continue
            low, high = latency[clock]
            passed = high <= limit and skew[clock] <= args.skew
            failures += 0 if passed else 1
            print("%s  %s %s: register latency %.1f to %.1f ps (insertion limit %.0f), skew %.1f ps (limit %.0f)" %
                  ("ok  " if passed else "FAIL", mode, clock, low, high, limit, skew[clock], args.skew))
    print("%d failed, logs in %s" % (failures, work))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
