# laypnr's own options and commands for the layout flow

# Setup repair gives slack beyond the target back as area.
proc place_options {} {
  set_opt_config -spend_slack 1
}

# The tree builder spends skew on timing unless a bound is given.
proc cts_options {} {
  return [list -max_skew [expr {$::clock_skew_target * 1e-9 / [sta::unit_scale time]}]]
}

# Trees with clock gates bound the slew at their sinks too, because a gate's
# clock pin loads its leaf net four times as much as a flop's.
proc gated_tree_options {} {
  return [list -max_sink_slew [expr {$::gated_sink_slew * 1e-9 / [sta::unit_scale time]}]]
}

# Repair on extracted parasitics that extracts, repairs and routes again in
# rounds and undoes a round that loses. repair_timing after
# extract_parasitics times a routed layout on laypnr's estimates and finds
# nothing to mend.
proc routed_repair {} {
  repair_routed_timing -rounds 3 -hold_margin $::hold_margin -skip_layers \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact]
}
