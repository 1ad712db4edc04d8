# Global route setup of the holdsplit variant: the base setup, with the stage's timing repair held to setup

source $::env(DPD_FLOW)/scripts/global_route_setup.tcl

# Hold is repaired afterwards with one corner loaded a session (holdsplit_hold.tcl).
rename repair_timing_helper repair_timing_both_corners
proc repair_timing_helper {args} {
  repair_timing_both_corners -setup {*}$args
}
