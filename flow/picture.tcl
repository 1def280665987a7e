# Drawn by OpenROAD from a DEF, since it can't read the router's database
source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(LAYOUT_PICTURE_DEF)
set image_file $::env(LAYOUT_PICTURE)
set image_width 1600

read_physical
read_def $def_file

# LAYOUT
save_image -width $image_width \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} $image_file

# CONGESTION MAP
# A global route of its own, with the layer adjustment of the flow
if {[info exists ::env(LAYOUT_CONGESTION_PICTURE)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -allow_congestion
  save_image -width $image_width \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(LAYOUT_CONGESTION_PICTURE)
}
