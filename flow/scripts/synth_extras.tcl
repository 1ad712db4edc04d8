# Synthesis extras: clock gates and the tap hierarchy

# Clock gates

# The slang reader gives every instance its own copy of the wrapper module, so the
# instances are first pointed back at one module name for the map.
set wrappers [tee -q -s result.string select -list-mod {dpd_clock_gate$*}]
if {[string trim $wrappers] eq ""} {
  error "no dpd_clock_gate module in the design"
}

chtype -set dpd_clock_gate {t:dpd_clock_gate$*}
techmap -D DPD_CLOCK_GATE_CELL=$::env(DPD_CLOCK_GATE_CELL) -map $::env(DPD_CLOCK_GATE_MAP) t:dpd_clock_gate
hierarchy -top $::env(DESIGN_NAME)

set left [tee -q -s result.string select -list {t:dpd_clock_gate*}]
if {[string trim $left] ne ""} {
  error "clock gate wrappers left after mapping: $left"
}

# Tap hierarchy
# The three taps register the same frac, row and select, and flat synthesis merges those
# registers into one that drives all three tiles across the die. Each tap keeps its own
# module, so that its registers and logic stay in its tile.
set taps [tee -q -s result.string select -list-mod {dpd_tap$*}]
if {[string trim $taps] eq ""} {
  error "no dpd_tap module in the design"
}
setattr -mod -set keep_hierarchy 1 {dpd_tap$*}
