# Divided clocks traced from the clk_dpd port through their gates, in every mode

# In scan mode test_mode holds each divider gate's test enable at 1. OpenSTA then takes the
# ICG's conditional arc for that state, which has a falling edge only, and switches off the
# default arc that carries the rising edge, so a divided clock would start at its gate with
# no latency. We hold that enable at 0 in the timer instead and leave the divider enable
# free. The gate is then timed by its default arc, as in functional mode, and each divided
# clock carries the tree ahead of its gate. The clock pin and the delay tables are the same
# in both states, so no figure is lost.
proc trace_divided_clocks {} {
  set released {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    foreach source [$clock sources] {
      if {[$source is_top_level_port]} {
        continue
      }
      set gate [$source instance]
      if {![string match ICG* [get_property $gate ref_name]]} {
        continue
      }
      foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]
            && [sta::pin_sim_logic_value $pin] eq "1"} {
          set_case_analysis 0 $pin
          lappend released [get_full_name $pin]
        }
      }
    }
  }
  return $released
}

# Latest rising arrival of each gated clock at its own source pin, in ps. A clock that has
# none there, or none later than the port edge, has lost the tree ahead of its gate.
proc gated_clock_latencies {} {
  set latencies {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    foreach source [$clock sources] {
      if {[$source is_top_level_port]
          || ![string match ICG* [get_property [$source instance] ref_name]]} {
        continue
      }
      set name [get_name $clock]
      set latest ""
      set paths [[lindex [$source vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $name \\^ \\(clock prop\\)" [$path tag]]} {
          set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      $paths finish
      dict set latencies $name [list [get_full_name $source] $latest]
    }
  }
  return $latencies
}
