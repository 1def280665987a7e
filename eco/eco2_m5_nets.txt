# SIGNAL NETS WITH NEW M5
# Each net gains loads of the new cones in the crowded west corner, and the
# router reaches them from the net's own M5 trunk. Held to M4, the router
# moves the existing M5 trunk down, which changes M5 as much.
net62823   read by the head_tag_high and skid_tag_high cones
net66804   read by the head_tag_high and skid_tag_high cones
net64969   read by the np_tag_high[10] and [11] cones
net69164   read by the commands_tag_high read mux of u_cpl
net69167   read by the cpl_cmd_tag_high cones
net71796   read by the cpl_cmd_tag_high cones
net65794   scan enable of chain 9, which gains the SE pins of the new registers
