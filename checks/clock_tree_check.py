#!/usr/bin/env python3
import argparse
import fnmatch
import math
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
{threads}read_physical
{libraries}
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
"""

SLOW_REPORTS = """
puts "CLOCK LATENCY"
report_clock_latency -digits 1
puts "CLOCK SKEW"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_sinks
"""

FCLK_PERIOD = 1250

MODES = {
    "gen5": {"port": "pclk5", "period": 1000, "deselected": "u_icg_pclk4"},
    "gen4": {"port": "pclk4", "period": 2000, "deselected": "u_icg_pclk5"},
}

# The platform's via resistances come with the wire values, so the
# extraction session loads them as the flow's timing sessions do.
EXTRACTION = """
source flow/settings.tcl
{threads}read_physical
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
{threads}read_physical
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

# Ports whose registers are not port registers: clock, reset, scan and test
OTHER_PORTS = ["pclk5", "pclk4", "fclk", "tclk", "por_n", "hrst_n", "frst_n", "test_mode", "scan_en", "scan_in*",
               "scan_out*"]
PATH_LIMIT = 1000

# CLOCK GATES, SINKS AND PORT REGISTERS
# Every session defines these after its parasitics. The muxes' own flops and
# gates come before the tree, so they are neither sinks nor port registers.
# Each register's arrival is printed early and late, and the check takes the
# midpoint, so that the derates do not count as skew.
QUERIES = """
proc is_mux_object {name} {
  return [expr {[string match u_clock_mux/* $name] || [string match u_fclk_mux/* $name]}]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  if {![llength $names]} {
    return -
  }
  return [join [lsort -unique $names] ,]
}

proc is_repeater {pin} {
  return [regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc inferred_gates {} {
  set gates {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    if {![is_mux_object [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  return $gates
}

# Input pins of the tree behind a gate, through its repeaters
proc gate_loads {gate} {
  set loads {}
  set drivers [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads $load
        if {[is_repeater $load]} {
          lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return $loads
}

proc report_sinks {} {
  set gates [inferred_gates]
  set gate_of {}
  foreach gate $gates {
    foreach load [gate_loads $gate] {
      dict set gate_of [get_full_name $load] [get_full_name $gate]
    }
  }
  puts "CLOCK SINKS"
  puts "gates [llength $gates]"
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[is_mux_object $name]} {
      continue
    }
    set gate -
    if {[dict exists $gate_of $name]} {
      set gate [dict get $gate_of $name]
    }
    puts "sink $name [clock_names $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $gate"
  }
  puts "END CLOCK SINKS"
}

proc report_gate_pins {} {
  set gates [inferred_gates]
  puts "GATE CLOCK PINS"
  puts "gates [llength $gates]"
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    set clock_pins 0
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set slew [get_property $pin slew_max]
        puts [format "input %s %s %.2f %s" $gate_name [get_full_name $pin] $slew [clock_names $pin]]
        incr clock_pins
      }
    }
    if {!$clock_pins} {
      puts "no clock pin $gate_name"
    }
    set loads [gate_loads $gate]
    if {![llength $loads]} {
      puts "no load $gate_name"
    }
    set output_net [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set on_output {}
    foreach pin [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
      dict set on_output [get_full_name $pin] 1
    }
    foreach pin $loads {
      if {[dict exists $on_output [get_full_name $pin]]} {
        set kind output
      } elseif {[is_repeater $pin]} {
        set kind repeater
      } else {
        set kind sink
      }
      set slew [get_property $pin slew_max]
      puts [format "%s %s %s %.2f %s" $kind $gate_name [get_full_name $pin] $slew [clock_names $pin]]
    }
  }
  puts "END GATE CLOCK PINS"
}

proc register_clock_pin {pin} {
  foreach cell [get_cells -quiet -of_objects $pin] {
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate is_register_clock]} {
        return $candidate
      }
    }
  }
  return ""
}

# Every data port is given a zero delay against each clock, so that each
# register that a port reaches, or that reaches a port, ends or starts a
# timed path. Outputs list up to path_limit paths each against each clock,
# to catch every register that drives one through logic.
proc report_port_registers {other_ports path_limit} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set data 1
    foreach pattern $other_ports {
      if {[string match $pattern $name]} {
        set data 0
      }
    }
    if {!$data} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } elseif {[get_property $port direction] eq "output"} {
      lappend outputs $port
    }
  }
  set add {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set_output_delay 0 -clock $clock {*}$add $outputs
    set add -add_delay
  }

  set found {}
  foreach path [find_timing_paths -from $inputs -group_path_count 10000000 -endpoint_path_count 1] {
    set clock_pin [register_clock_pin [get_property $path endpoint]]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  set counts {}
  set paths [find_timing_paths -to $outputs -group_path_count 10000000 -endpoint_path_count $path_limit \\
    -unique_paths_to_endpoint]
  foreach path $paths {
    dict incr counts "[get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock]]"
    set clock_pin [register_clock_pin [get_property $path startpoint]]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }

  puts "PORT REGISTERS"
  puts "ports [llength $inputs] [llength $outputs]"
  dict for {key count} $counts {
    if {$count >= $path_limit} {
      puts "path limit [lindex $key 0]"
    }
  }
  dict for {name pin} $found {
    if {![is_mux_object $name]} {
      puts "port $name [clock_names $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  puts "END PORT REGISTERS"
}
"""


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
    section = text.split("CLOCK SKEW", 1)[1].split("CLOCK SINKS", 1)[0]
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


def section_lines(results, name, title):
    """Lines between a section's title and its end line in a session log."""
    text = results.get(name)
    if isinstance(text, Exception):
        raise text
    if text is None:
        raise RuntimeError("timing session %s did not run" % name)
    match = re.search(r"^%s$(.*?)^END %s$" % (title, title), text, re.M | re.S)
    if not match:
        raise RuntimeError("timing session %s reported no complete %s" % (name, title.lower()))
    return match.group(1).strip().splitlines()


def arrival(early, late):
    """Midpoint of a pin's early and late arrival in ps, or None where no
    clock reaches it."""
    low, high = float(early), float(late)
    if not (math.isfinite(low) and math.isfinite(high)):
        return None
    return (low + high) / 2


def clock_sinks(lines):
    """Inferred gate count, and each register clock pin outside the muxes
    with its clocks, arrival and the gate that it sits behind, if any."""
    gates = None
    sinks = []
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "gates":
            gates = int(fields[1])
        elif len(fields) == 6 and fields[0] == "sink":
            clocks = [] if fields[2] == "-" else fields[2].split(",")
            sinks.append((fields[1], clocks, arrival(fields[3], fields[4]), None if fields[5] == "-" else fields[5]))
        else:
            raise RuntimeError("unparsed clock sink line: %s" % line)
    if gates is None:
        raise RuntimeError("the clock sinks give no gate count")
    return gates, sinks


def gate_pins(lines):
    """Inferred gate count, each gate's clock input and the pins of the tree
    behind it with slew, clocks and kind (on the gate's own output net, at a
    repeater further on, or at a sink), and the gates that lack either."""
    gates = None
    inputs = []
    loads = []
    problems = []
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "gates":
            gates = int(fields[1])
        elif len(fields) == 5 and fields[0] in ("input", "output", "repeater", "sink"):
            pin = (fields[1], fields[2], float(fields[3]), [] if fields[4] == "-" else fields[4].split(","), fields[0])
            (inputs if fields[0] == "input" else loads).append(pin)
        elif len(fields) == 4 and fields[:3] == ["no", "clock", "pin"]:
            problems.append("%s has no clock pin" % fields[3])
        elif len(fields) == 3 and fields[:2] == ["no", "load"]:
            problems.append("%s drives no pin" % fields[2])
        else:
            raise RuntimeError("unparsed gate pin line: %s" % line)
    if gates is None:
        raise RuntimeError("the gate pins give no gate count")
    return gates, inputs, loads, problems


def port_registers(lines):
    """Data port count, outputs that reached the path limit, and each port
    register's clock pin with its clocks and arrival."""
    ports = None
    limited = []
    registers = []
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "ports":
            ports = int(fields[1]) + int(fields[2])
        elif len(fields) == 3 and fields[:2] == ["path", "limit"]:
            limited.append(fields[2])
        elif len(fields) == 5 and fields[0] == "port":
            clocks = [] if fields[2] == "-" else fields[2].split(",")
            registers.append((fields[1], clocks, arrival(fields[3], fields[4])))
        else:
            raise RuntimeError("unparsed port register line: %s" % line)
    if ports is None:
        raise RuntimeError("the port registers give no port count")
    return ports, limited, registers


def listed(names, count=10):
    """The first few names of a list, for a detail line."""
    names = sorted(names)
    return " ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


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
    parser = argparse.ArgumentParser(description="Clock insertion and skew of a layout at the slow corner, clock "
                                                 "slew at the mux and clock gate pins at the typical corner, and "
                                                 "the port registers' spread at every corner")
    parser.add_argument("def_file")
    parser.add_argument("--modes", default="gen5,gen4", help="rate modes, each with its pclk port through the mux")
    parser.add_argument("--parasitics", choices=["placement", "routing"], default="placement")
    parser.add_argument("--hclk-insertion", type=float, default=380.0, help="ps, from the pclk ports")
    parser.add_argument("--fclk-insertion", type=float, default=350.0, help="ps, from the fclk port")
    parser.add_argument("--skew", type=float, default=80.0, help="ps, in each clock domain")
    parser.add_argument("--root-slew", type=float, default=60.0, help="ps, at every clock pin of the muxes at TT")
    parser.add_argument("--gate-slew", type=float, default=60.0,
                        help="ps, at the clock input of every inferred clock gate and every pin behind it at TT")
    parser.add_argument("--port-spread", type=float, default=30.0,
                        help="ps, from each port register's clock arrival to the mean of its domain at each corner, "
                             "or --port-share of the period where that is more")
    parser.add_argument("--port-share", type=float, default=0.05,
                        help="share of the domain's period that the spread may also reach (the specification's bar)")
    parser.add_argument("--require-gates", action="store_true", help="fail where no inferred clock gate is found")
    parser.add_argument("--threads", type=int, default=None, help="threads of each session (default: the flow's)")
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
    threads = "" if args.threads is None else "set_thread_count %d\n" % args.threads
    port_query = "report_port_registers {%s} %d\n" % (" ".join(OTHER_PORTS), PATH_LIMIT)
    failures = 0

    # PARASITICS
    # Routed layouts are extracted once and every session reads the file
    # back, as sign-off reads them; placed ones are estimated.
    parasitics = "estimate_parasitics -placement"
    if args.parasitics == "routing":
        spef = os.path.join(work, "layout.spef")
        script = os.path.join(work, "extract.tcl")
        with open(script, "w") as handle:
            handle.write(EXTRACTION.format(def_file=def_file, spef=spef, threads=threads))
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
            handle.write(SESSION.format(def_file=def_file, parasitics=parasitics, threads=threads,
                                        libraries="read_libraries", **MODES[mode]))
            handle.write(QUERIES + SLOW_REPORTS + port_query)
        sessions.append((mode, script))
    for mode in root_modes:
        script = os.path.join(work, "%s_typical.tcl" % mode)
        with open(script, "w") as handle:
            handle.write(ROOT_SESSION.format(def_file=def_file, parasitics=parasitics, threads=threads,
                                             clocks=ROOT_MODES[mode]))
            handle.write(QUERIES + "report_gate_pins\n" + (port_query if mode in modes else ""))
        sessions.append((mode + "_typical", script))
    for mode in modes:
        script = os.path.join(work, "%s_fast.tcl" % mode)
        with open(script, "w") as handle:
            handle.write(SESSION.format(def_file=def_file, parasitics=parasitics, threads=threads,
                                        libraries="read_fast_libraries", **MODES[mode]))
            handle.write(QUERIES + port_query)
        sessions.append((mode + "_fast", script))
    results = run_sessions(sessions, max(1, args.jobs), args.timeout)

    # INSERTION AND SKEW AT SS
    # The timer's skew report counts each clock gate's enable check as skew,
    # between the register that launches the enable and the gate's early
    # clock pin. With gates, the skew across the register clock pins below
    # is judged instead, and this figure is only printed.
    limits = {"hclk": args.hclk_insertion, "fclk": args.fclk_insertion}
    for mode in modes:
        try:
            text = session_text(results, mode, "CLOCK SKEW")
            gated_layout = bool(clock_sinks(section_lines(results, mode, "CLOCK SINKS"))[0])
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
            passed = high <= limit and (gated_layout or skew[clock] <= args.skew)
            failures += 0 if passed else 1
            if gated_layout:
                print("%s  %s %s: register latency %.1f to %.1f ps (insertion limit %.0f), skew %.1f ps with the gates' "
                      "enable checks (not judged)" % ("ok  " if passed else "FAIL", mode, clock, low, high, limit, skew[clock]))
            else:
                print("%s  %s %s: register latency %.1f to %.1f ps (insertion limit %.0f), skew %.1f ps (limit %.0f)" %
                      ("ok  " if passed else "FAIL", mode, clock, low, high, limit, skew[clock], args.skew))

    # GATED AND UNGATED REGISTERS AT SS
    for mode in modes:
        try:
            gates, sinks = clock_sinks(section_lines(results, mode, "CLOCK SINKS"))
        except RuntimeError as error:
            print("FAIL  %s: %s" % (mode, error))
            failures += 1
            continue
        if args.require_gates and not gates:
            print("FAIL  %s: no inferred clock gate found" % mode)
            failures += 1
        for clock in limits:
            members = [sink for sink in sinks if clock in sink[1] and sink[2] is not None]
            if not members:
                print("FAIL  %s %s: no register clock pin reached" % (mode, clock))
                failures += 1
                continue
            for kind in ("ungated", "gated"):
                group = [sink for sink in members if (sink[3] is None) == (kind == "ungated")]
                if not group:
                    print("      %s %s: no %s registers" % (mode, clock, kind))
                    continue
                behind = " behind %d gates" % len({sink[3] for sink in group}) if kind == "gated" else ""
                times = [sink[2] for sink in group]
                print("      %s %s: %d %s registers%s, latency %.1f to %.1f ps, mean %.1f" %
                      (mode, clock, len(group), kind, behind, min(times), max(times), sum(times) / len(times)))
            times = [sink[2] for sink in members]
            spread = max(times) - min(times)
            passed = spread <= args.skew
            failures += 0 if passed else 1
            print("%s  %s %s: skew %.1f ps across all %d register clock pins, gated and ungated (limit %.0f)" %
                  ("ok  " if passed else "FAIL", mode, clock, spread, len(members), args.skew))
        unclocked = [sink[0] for sink in sinks if sink[3] is not None and (not sink[1] or sink[2] is None)]
        if unclocked:
            print("FAIL  %s: %d register clock pins behind the gates carry no clock: %s" %
                  (mode, len(unclocked), listed(unclocked)))
            failures += 1
        unclocked = [sink[0] for sink in sinks if sink[3] is None and (not sink[1] or sink[2] is None)]
        if unclocked:
            print("      %s: %d ungated register clock pins carry no clock: %s" %
                  (mode, len(unclocked), listed(unclocked)))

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

    # CLOCK GATE SLEW AT TT
    # The clock input of every inferred gate, every pin on its output net and
    # every sink behind it are held to the limit of the mux pins. Repeaters
    # further on are reported only, as they are in the ungated tree.
    clocked_gates = set()
    all_gates = set()
    for mode in root_modes:
        try:
            gates, inputs, loads, problems = gate_pins(section_lines(results, mode + "_typical", "GATE CLOCK PINS"))
        except RuntimeError as error:
            print("FAIL  %s at TT: %s" % (mode, error))
            failures += 1
            continue
        if not gates:
            if args.require_gates:
                print("FAIL  %s at TT: no inferred clock gate found" % mode)
                failures += 1
            else:
                print("      %s at TT: no inferred clock gate" % mode)
            continue
        for problem in problems:
            print("FAIL  %s at TT: %s" % (mode, problem))
            failures += 1
        all_gates.update(pin[0] for pin in inputs)
        clocked = {pin[0] for pin in inputs if pin[3]}
        clocked_gates.update(clocked)
        judged = [pin for pin in loads if pin[4] != "repeater"]
        for kind, pins in (("gate clock inputs", inputs), ("pins on the gate outputs and sinks behind them", judged)):
            pins = [pin for pin in pins if pin[3]]
            if not pins:
                continue
            worst = max(pins, key=lambda pin: pin[2])
            over = [pin[1] for pin in pins if pin[2] > args.gate_slew]
            failures += 1 if over else 0
            print("%s  %s at TT: %d %s, worst %.1f ps at %s (limit %.0f)" %
                  ("FAIL" if over else "ok  ", mode, len(pins), kind, worst[2], worst[1], args.gate_slew))
            if over:
                print("      %s at TT: %d over the limit: %s" % (mode, len(over), listed(over)))
        repeaters = [pin for pin in loads if pin[4] == "repeater" and pin[3]]
        if repeaters:
            worst = max(repeaters, key=lambda pin: pin[2])
            print("      %s at TT: %d repeater inputs inside the gated trees, worst %.1f ps at %s" %
                  (mode, len(repeaters), worst[2], worst[1]))
        lost = [pin[1] for pin in loads if pin[0] in clocked and not pin[3]]
        if lost:
            print("FAIL  %s at TT: %d pins behind clocked gates carry no clock: %s" % (mode, len(lost), listed(lost)))
            failures += 1
    for gate in sorted(all_gates - clocked_gates):
        print("FAIL  clock gate %s carries no clock in %s at TT" % (gate, ", ".join(root_modes)))
        failures += 1

    # PORT REGISTER SPREAD AT SS, TT AND FF
    for mode in modes:
        for corner, name in (("SS", mode), ("TT", mode + "_typical"), ("FF", mode + "_fast")):
            try:
                ports, limited, registers = port_registers(section_lines(results, name, "PORT REGISTERS"))
            except RuntimeError as error:
                print("FAIL  %s at %s: %s" % (mode, corner, error))
                failures += 1
                continue
            for port in dict.fromkeys(limited):
                print("FAIL  %s at %s: output %s has %d paths or more, so some of its registers may be missed" %
                      (mode, corner, port, PATH_LIMIT))
                failures += 1
            unclocked = [register[0] for register in registers if not register[1] or register[2] is None]
            if unclocked:
                print("FAIL  %s at %s: %d port registers carry no clock: %s" %
                      (mode, corner, len(unclocked), listed(unclocked)))
                failures += 1
            for clock in limits:
                members = [register for register in registers if clock in register[1] and register[2] is not None]
                if not members:
                    print("FAIL  %s %s at %s: no port register found among %d data ports" %
                          (mode, clock, corner, ports))
                    failures += 1
                    continue
                mean = sum(register[2] for register in members) / len(members)
                farthest = max(members, key=lambda register: abs(register[2] - mean))
                period = MODES[mode]["period"] if clock == "hclk" else FCLK_PERIOD
                limit = max(args.port_spread, args.port_share * period)
                over = [register[0] for register in members if abs(register[2] - mean) > limit]
                failures += 1 if over else 0
                print("%s  %s %s at %s: %d port registers, mean arrival %.1f ps, farthest %.1f ps from it at %s "
                      "(limit %.1f)" % ("FAIL" if over else "ok  ", mode, clock, corner, len(members), mean,
                                        abs(farthest[2] - mean), farthest[0], limit))
                if over:
                    print("      %s %s at %s: %d over the limit: %s" % (mode, clock, corner, len(over), listed(over)))

    print("%d failed, logs in %s" % (failures, work))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
