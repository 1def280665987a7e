# ECO 2: 10-BIT TAGS
set eco_name eco2
set eco_signal_layers M2-M4          ;# layers of the new guides, so that M5 and up keep their masks

# PLACEMENT
set eco_clear_window 10.0            ;# um on each side of a target where fillers give way
set eco_max_displacement 10.0        ;# um from its target that a new cell may land
set eco_spare_radius 10.0            ;# um from a cell's target to a spare that stands in for it

# CLOCK
# A leaf that would pass either bar keeps its sinks, and the new registers on
# it get a clock buffer of their own beside the leaf buffer.
set eco_leaf_fanout 64               ;# sinks of one leaf buffer, the most that the tree stage allowed
set eco_leaf_slew 50.0               ;# ps at the slow corner on global routes, the worst hclk leaf of 1.2 being 49.3
set eco_split_leaves {}              ;# leaves whose new sinks take a buffer of their own in any case

# HOLD
# The margin is held on global routes, where the paths from the tag ports
# read up to 2.1 ps more slack than on the extracted layout.
set eco_hold_margin 10               ;# ps over the 10 ps hold uncertainty, twice the flow's margin
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_delay_cells 8                ;# in front of one pin at most
set eco_hold_passes 3
