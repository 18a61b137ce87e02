# -----------------------------------------------------------------------------
# grt_pre.tcl  Routing layers of the clock trees
# -----------------------------------------------------------------------------

# The trunks and the upper tree go on Metal4 and Metal5. The global router
# takes the clock range for every clock net that drives no register clock
# pin, so the leaf nets keep the signal range. ORFS reads fastroute.tcl only
# at the floorplan, so the ranges are set again here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(ROS_CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
