#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import time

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

# The platform's via resistances come with the wire values, so the
# extraction session loads them as the flow's timing sessions do.
EXTRACTION = """
source flow/settings.tcl
read_physical
read_libraries
read_def {def_file}
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef {spef}
puts "EXTRACTED"
"""

# TYPICAL CORNER
# Slew at the clock pins of the two muxes, at TT. Every input pin under the
# muxes is listed with the clocks that reach it and the port or cell output
# that drives its net through repeaters.
ROOT_SESSION = """
source flow/settings.tcl
read_physical
foreach vt {{RVT LVT SLVT}} {{
  foreach group {{AO INVBUF OA SIMPLE SEQ}} {{
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${{group}}_${{vt}}_TT_nldm_*.lib*] {{
      read_liberty $lib
    }}
  }}
}}
read_liberty $platform_dir/lib/NLDM/$data_macro.lib
read_liberty $platform_dir/lib/NLDM/$valid_macro.lib
read_def {def_file}
{clocks}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {{pclk5 pclk4 fclk tclk}}]
set_propagated_clock [all_clocks]
set_wire_values
{parasitics}

proc net_source {{pin}} {{
  for {{set step 0}} {{$step < 32}} {{incr step}} {{
    set net [get_nets -quiet -of_objects $pin]
    if {{$net eq ""}} {{
      return none
    }}
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {{[llength $ports]}} {{
      return [get_full_name [lindex $ports 0]]
    }}
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {{[llength $drivers] != 1}} {{
      return none
    }}
    set cell [get_cells -of_objects $drivers]
    if {{![regexp {{^(BUF|HB|INV|CKINV)}} [get_property $cell ref_name]]}} {{
      return [get_full_name $drivers]
    }}
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }}
  return none
}}

puts "MUX CLOCK PINS"
foreach pin [get_pins -of_objects [get_cells -hierarchical {{u_clock_mux/* u_fclk_mux/*}}] -filter "direction == input"] {{
  set clocks {{}}
  foreach clock [get_property $pin clocks] {{
    lappend clocks [get_full_name $clock]
  }}
  if {{![llength $clocks]}} {{
    set clocks -
  }}
  puts [format "pin %s %s %s %.2f %s" [get_full_name $pin] [get_property $pin is_clock] [net_source $pin] \\
    [get_property $pin slew_max] [join $clocks ,]]
}}
puts "END MUX CLOCK PINS"
"""

# Each rate mode holds its deselected gate and the test clock off, as in the
# slow sessions. Shift runs every register on tclk with the three gates held
# off, as its constraints do, so the tclk path through the mux gates is read.
ROOT_MODES = {
    "gen5": "create_clock -name hclk -period 1000 [get_ports pclk5]\n"
            "create_clock -name fclk -period 1250 [get_ports fclk]\n"
            "set_case_analysis 0 [get_ports test_mode]\n"
            "set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_icg_pclk4] -filter \"name == ENA\"]",
    "gen4": "create_clock -name hclk -period 2000 [get_ports pclk4]\n"
            "create_clock -name fclk -period 1250 [get_ports fclk]\n"
            "set_case_analysis 0 [get_ports test_mode]\n"
            "set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_icg_pclk5] -filter \"name == ENA\"]",
    "shift": "create_clock -name tclk -period 10000 [get_ports tclk]\n"
             "set_case_analysis 1 [get_ports test_mode]\n"
             "set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical {*u_icg_pclk5 *u_icg_pclk4 *u_icg_fclk}] "
             "-filter \"name == ENA\"]",
}
CLOCK_PORTS = {"pclk5", "pclk4", "fclk", "tclk"}

# Cells of each mux whose clock pins the typical rule holds, by kind
MUX_KINDS = [
    ("synchronizer flop", "*_stage*"),
    ("clock gate", "u_icg_*"),
    ("mux gate", "u_and_*"),
    ("mux gate", "u_or_*"),
]
MUXES = ["u_clock_mux", "u_fclk_mux"]


def run_sessions(sessions, jobs, timeout):
    """Runs (name, script) sessions, at most jobs at a time, and returns
    each one's log text or the error that stopped it."""
    pending = list(sessions)
    running = {}
    results = {}
    while pending or running:
        while pending and len(running) < jobs:
            name, script = pending.pop(0)
            log = script[:-len(".tcl")] + ".log"
            with open(log, "w") as handle:
                process = subprocess.Popen(["openroad", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT)
            running[name] = (process, log, time.time())
        for name, (process, log, start) in list(running.items()):
            if process.poll() is None and time.time() - start > timeout:
                process.kill()
                process.wait()
                results[name] = RuntimeError("timing session %s ran past %d s" % (name, timeout))
                del running[name]
            elif process.poll() is not None:
                text = open(log).read()
                results[name] = text if process.returncode == 0 else RuntimeError(
                    "timing session %s failed (exit %d): %s" % (name, process.returncode, text[-800:]))
                del running[name]
        time.sleep(1)
    return results


def session_text(results, name, marker):
    text = results.get(name)
    if isinstance(text, Exception):
        raise text
    if text is None or marker not in text:
        raise RuntimeError("timing session %s reported no %s" % (name, marker))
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


def mux_pins(text):
    """Input pins under the muxes: library clock flag, net source, slew in
    ps and the clocks that reach each."""
    pins = {}
    section = text.split("MUX CLOCK PINS", 1)[1]
    if "END MUX CLOCK PINS" not in section:
        raise RuntimeError("the list of mux pins ends early")
    for line in section.split("END MUX CLOCK PINS", 1)[0].strip().splitlines():
        match = re.match(r"^pin (\S+) ([01]) (\S+) (-?[\d.]+) (\S+)$", line.strip())
        if not match:
            raise RuntimeError("unparsed mux pin line: %s" % line.strip())
        name, library_clock, source, slew, clocks = match.groups()
        pins[name] = (library_clock == "1", source, float(slew), [] if clocks == "-" else clocks.split(","))
    return pins


def expected_clock_pins(pins):
    """Pins of the mux kinds that must carry a clock in some mode: the
    library clock pin of each flop and clock gate, and each mux gate input
    fed from a clock port or from another clock gate or gate of its mux."""
    cells = {}
    for name in pins:
        cell, _ = name.rsplit("/", 1)
        cells.setdefault(cell, []).append(name)
    expected = set()
    problems = []
    for mux in MUXES:
        gates = []
        kinds = {}
        for kind, pattern in MUX_KINDS:
            found = [c for c in cells if c.startswith(mux + "/") and fnmatch.fnmatchcase(c[len(mux) + 1:], pattern)]
            kinds.setdefault(kind, []).extend(found)
            if kind == "mux gate":
                gates += found
                continue
            for cell in found:
                clock_pins = [p for p in cells[cell] if pins[p][0]]
                if not clock_pins:
                    problems.append("%s has no clock pin" % cell)
                expected.update(clock_pins)
        problems += ["no %s under %s" % (kind, mux) for kind, found in kinds.items() if not found]
        sources = CLOCK_PORTS | set(kinds["clock gate"])
        changed = True
        while changed:
            changed = False
            for cell in gates:
                for pin in cells[cell]:
                    source = pins[pin][1]
                    if pin not in expected and (source in sources or source.rsplit("/", 1)[0] in sources):
                        expected.add(pin)
                        sources.add(cell)
                        changed = True
        problems += ["%s has no clock input" % cell for cell in gates if not any(p in expected for p in cells[cell])]
    return expected, problems


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of a layout at the slow corner, "
                                                 "and clock slew at the mux pins at the typical corner")
    parser.add_argument("def_file")
    parser.add_argument("--modes", default="gen5,gen4", help="rate modes, each with its pclk port through the mux")
    parser.add_argument("--parasitics", choices=["placement", "routing"], default="placement")
    parser.add_argument("--hclk-insertion", type=float, default=380.0, help="ps, from the pclk ports")
    parser.add_argument("--fclk-insertion", type=float, default=350.0, help="ps, from the fclk port")
    parser.add_argument("--skew", type=float, default=80.0, help="ps, in each clock domain")
    parser.add_argument("--root-slew", type=float, default=60.0, help="ps, at every clock pin of the muxes at TT")
    parser.add_argument("--work", default=None, help="folder for the session scripts and logs")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run at once")
    parser.add_argument("--timeout", type=int, default=1800, help="s, for each session")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print("FAIL  layout %s is missing" % args.def_file)
        return 1
    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="clock_tree_check_"))
    os.makedirs(work, exist_ok=True)
    def_file = os.path.abspath(args.def_file)
    modes = args.modes.split(",")
    root_modes = modes + ["shift"]
    failures = 0

    # PARASITICS
    # Routed layouts are extracted once and every session reads the file
    # back, as sign-off reads them; placed ones are estimated.
    parasitics = "estimate_parasitics -placement"
    if args.parasitics == "routing":
        spef = os.path.join(work, "layout.spef")
        script = os.path.join(work, "extract.tcl")
        with open(script, "w") as handle:
            handle.write(EXTRACTION.format(def_file=def_file, spef=spef))
        try:
            session_text(run_sessions([("extract", script)], 1, args.timeout), "extract", "EXTRACTED")
        except RuntimeError as error:
            print("FAIL  extraction: %s" % error)
            print("1 failed, logs in %s" % work)
            return 1
        parasitics = "read_spef %s" % spef

    # SESSIONS
    # One session per mode and corner, never two corners in one.
    sessions = []
    for mode in modes:
        script = os.path.join(work, "%s.tcl" % mode)
        with open(script, "w") as handle:
            handle.write(SESSION.format(def_file=def_file, parasitics=parasitics, **MODES[mode]))
        sessions.append((mode, script))
    for mode in root_modes:
        script = os.path.join(work, "%s_typical.tcl" % mode)
        with open(script, "w") as handle:
            handle.write(ROOT_SESSION.format(def_file=def_file, parasitics=parasitics, clocks=ROOT_MODES[mode]))
        sessions.append((mode + "_typical", script))
    results = run_sessions(sessions, max(1, args.jobs), args.timeout)

    # INSERTION AND SKEW AT SS
    limits = {"hclk": args.hclk_insertion, "fclk": args.fclk_insertion}
    for mode in modes:
        try:
            text = session_text(results, mode, "CLOCK SKEW")
        except RuntimeError as error:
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

    # MUX CLOCK PIN SLEW AT TT
    seen = {}
    expected = set()
    problems = []
    for mode in root_modes:
        try:
            pins = mux_pins(session_text(results, mode + "_typical", "MUX CLOCK PINS"))
        except RuntimeError as error:
            print("FAIL  %s at TT: %s" % (mode, error))
            failures += 1
            continue
        if not expected and not problems:
            expected, problems = expected_clock_pins(pins)
        for name, (_, _, slew, clocks) in sorted(pins.items()):
            if not clocks:
                continue
            seen.setdefault(name, []).append((mode, slew))
            passed = slew <= args.root_slew
            failures += 0 if passed else 1
            print("%s  %s at TT: %s clock slew %.1f ps (limit %.0f, %s)" %
                  ("ok  " if passed else "FAIL", mode, name, slew, args.root_slew, " ".join(clocks)))
    for problem in problems:
        print("FAIL  mux clock pins: %s" % problem)
        failures += 1
    unclocked = sorted(expected - set(seen))
    for name in unclocked:
        print("FAIL  %s carries no clock in %s at TT" % (name, ", ".join(root_modes)))
        failures += 1
    if not seen:
        print("FAIL  no clock pin found under %s" % " or ".join(MUXES))
        failures += 1
    else:
        if not unclocked and not problems:
            print("ok    %d clock pins of the mux kinds each carry a clock in some mode at TT" % len(expected))
        worst = max(((slew, name, mode) for name, readings in seen.items() for mode, slew in readings))
        print("      worst mux clock pin at TT: %s %.1f ps in %s (limit %.0f)" % (worst[1], worst[0], worst[2], args.root_slew))

    print("%d failed, logs in %s" % (failures, work))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
