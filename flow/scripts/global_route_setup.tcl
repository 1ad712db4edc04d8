# Routing layers for the global router

# Clock nets stay on M5 and above, where the tree was estimated.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow's design repair after global routing keeps 20% of the slew and capacitance limits.
# In run full-2 one 86-load net held its slew limit here and broke it by 8% once routed.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The stage repairs setup only. Hold is repaired after it, one corner a session
# (hold_repair.tcl).
rename repair_timing_helper repair_timing_both_corners
proc repair_timing_helper {args} {
  repair_timing_both_corners -setup {*}$args
}
