# PATHS
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set results_dir [expr {[info exists ::env(LAYOUT_RESULTS)] ? $::env(LAYOUT_RESULTS) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/durban_cmb.v"}]
set constraints_dir [expr {[info exists ::env(LAYOUT_CONSTRAINTS)] ? $::env(LAYOUT_CONSTRAINTS) : "constraints"}]
set design_name durban_cmb
file mkdir $results_dir

set_thread_count 4

# LIBRARY
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set data_macro fakeram7_256x256
set valid_macro fakeram7_256x32
set macro_lefs [list $platform_dir/lef/$data_macro.lef $platform_dir/lef/$valid_macro.lef]

# Slow corner only (SS, 0.63 V, 100 C). The cell libraries go first because
# the first library read sets the units (ps, fF).
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$data_macro.lib $platform_dir/lib/NLDM/$valid_macro.lib

# Fast corner (FF) for hold. The SRAM views have one corner,
# so both corners read the same macro Liberty.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $platform_dir/lib/NLDM/$data_macro.lib $platform_dir/lib/NLDM/$valid_macro.lib

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_fast_libraries {} {
  foreach lib $::fast_libs {
    read_liberty $lib
  }
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # Thick layers of the supply mesh carry no resistance in the platform
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M5 and M6
  set_wire_rc -clock -layer M5
}

# FLOORPLAN
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.53
set aspect_ratio 1.6                ;# core width over height
set core_margin 2.16                ;# die to core, a multiple of the row and M4 pitch
set macro_area_um2 12576.5

set data_macro_width 33.25
set data_macro_height 84.0
set valid_macro_width 8.36
set valid_macro_height 42.0
set macro_halo 1.08                 ;# rows kept off each macro edge
set macro_stack_spacing 0.072       ;# M4 spacing of wide metal, between a stacked pair
set macro_pin_pitch 0.048           ;# M4 track pitch of the macro pins
set data_channel 15.12              ;# bank logic west of a data macro
set valid_channel 10.8              ;# byte-valid logic west of a stacked pair
set tap_distance 25
set pin_edge_band 2.16              ;# um in front of each macro's pins kept free
set macro_top_band 4.32             ;# um above each macro kept free

# Dont-use cells as in the platform, plus the flop that has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# PLACEMENT
set place_density 0.60
set max_fanout 32

# SPARE CELLS
set spare_columns 10                ;# clusters across the core
set spare_rows 6                    ;# clusters up the core
set spare_cells {INVx2_ASAP7_75t_R 5 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties 3                    ;# tie cells per cluster, 20 inputs each
set spare_reach 25                  ;# um, any row point to its nearest cluster

# SCAN
set scan_chains 16
set hclk_root_cell u_clock_mux/u_or_hclk  ;# OR3 that joins pclk5, pclk4 and tclk
set fclk_root_cell u_fclk_mux/u_or_fclk   ;# OR2 that joins fclk and tclk
set scan_lockup_cell DLLx1_ASAP7_75t_R    ;# transparent while its clock is low

# PINS AND ROUTING
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set signal_layers M2-M7              ;# within M1 to M7, M1 left to the cells
set clock_layers M5-M6

set layer_adjustment 0.10              ;# the gcell model keeps its own reserve
set route_layer_adjustment 0.05        ;# after repair, for the buffers at the macro pins

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_ports {pclk5 pclk4 fclk}
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_root_reach 40              ;# um from the clock port buffers to their mux
set test_clock_reach 50              ;# um from the tclk buffer to a mux's test clock gate before it gets a buffer
set test_clock_buffer BUFx4f_ASAP7_75t_SL
set clock_skew_target 0.060          ;# ns, of the 80 ps limit, leaving room for routing
set gated_sink_slew 0.080            ;# ns at SS on clock gate and register pins, about 50 ps at TT
set gate_pin_slew 0.055              ;# ns at SS at and behind the gates, where TT can read 7% more
set strong_clock_gate ICGx8DC_ASAP7_75t_R
set clock_ndr clock_double_width     ;# twice the width and spacing on the clock layers
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

# TIMING REPAIR
set hold_margin 5                    ;# ps over the 10 ps hold uncertainty

# A layout may ask for more margin in shift, where the flow's and the
# sign-off's timers can differ by a few ps on the crossing pointers, which
# shift times between the hclk and tclk trees
if {[info exists ::env(LAYOUT_SHIFT_HOLD_MARGIN)] && [info exists ::env(LAYOUT_MODE)] && $::env(LAYOUT_MODE) eq "shift"} {
  set hold_margin $::env(LAYOUT_SHIFT_HOLD_MARGIN)
}

# ROUTING
set route_threads 8
set filler_cells {}
set routed_filler_cells {}                ;# plain fillers only, once wires stand
foreach vt {R L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
  lappend routed_filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Gcell edges over capacity, as markers of the last global route. A route
# without overflow stores none and leaves the old ones, so they are cleared
# before each route.
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_edges {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# A timed route that leaves overflow is routed once more without timing and
# without the layers' reserve, so that no critical net insists on the
# shortest way past a macro's pin edge, where a gcell keeps only part of its
# tracks.
proc route_again_without_timing {} {
  if {[overflow_edges]} {
    clear_overflow
    set_global_routing_layer_adjustment $::signal_layers 0
    global_route -congestion_iterations 100 -critical_nets_percentage 0
  }
}

proc check_overflow {} {
  set count [overflow_edges]
  if {$count} {
    error "global route leaves $count gcell edges over capacity"
  }
}

# TIMING
# The constraints carry the 5% OCV derates and the uncertainties.
set modes {gen5 gen4}

# TOOL HOOKS
# Options and commands that only the layout tool knows come from its hook
# file in tools/. Without it, placement and the tree take no extra options,
# and no routed repair is made.
proc place_options {} {}
proc cts_options {} {
  return {}
}
proc gated_tree_options {} {
  return {}
}
proc routed_repair {} {
  error "routed repair needs the layout tool's hook file"
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
