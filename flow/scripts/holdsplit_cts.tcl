# Tree completion of the holdsplit variant: cts_finish.tcl with its timing repair held to setup

# Hold is repaired afterwards in sessions with one corner loaded (holdsplit_hold.tcl). With
# both corners loaded, the fast corner's divided clocks take slow-corner delays up to their
# divider gate, and hold repair then buffers crossings that no single corner needs.
rename repair_timing_helper repair_timing_both_corners
proc repair_timing_helper {args} {
  repair_timing_both_corners -setup {*}$args
}

source $::env(DPD_FLOW)/scripts/cts_finish.tcl
