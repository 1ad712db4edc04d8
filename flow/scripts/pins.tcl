# Pins by edge, next to the logic that serves them
#
# TX, clk_dpd and rst_n on the west and DAC and envelope on the east, both south of the
# band beside the input and output stages. Feedback on the south edge west of the supply
# capture, near the packers, and test ports further west. AHB-Lite, hclk and hresetn on
# the north edge over the register strip.

source $::env(DPD_FLOW)/scripts/band_geometry.tcl

set geometry [band_geometry]
dict with geometry {}
lassign $core core_x0 core_y0 core_x1 core_y1

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set south_top [expr {$band_y0 - 4.0}]

# West: clock and reset, then TX
set west [concat clk_dpd rst_n tx_valid tx_ready [bus tx_i 16] [bus tx_q 16]]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_y0 + 4.0}] $south_top] \
  -pin_names $west -group -order

# East: DAC, then the envelope with its clock in the middle of its data
set east [concat [bus dac_i 16] [bus dac_q 16] dac_valid [lrange [bus env_data 12] 0 5] env_clk \
  [lrange [bus env_data 12] 6 end] env_valid]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y0 + 4.0}] $south_top] \
  -pin_names $east -group -order

# South: feedback up to the supply capture, test ports west of it
set feedback [concat fb_valid [bus fb_i 16] [bus fb_q 16]]
set feedback_x1 [expr {$capture_x0 - 4.0}]
set feedback_x0 [expr {$feedback_x1 - 40.0}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $feedback_x0 $feedback_x1] \
  -pin_names $feedback -group -order

set test [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set test_x1 [expr {$feedback_x0 - 4.0}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$test_x1 - 24.0}] $test_x1] \
  -pin_names $test -group -order

# North: AHB-Lite with hclk and hresetn
set ahb [concat hclk hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] ahb_hready [bus ahb_haddr 16] [bus ahb_hwdata 32] \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_x0 + 10.0}] [expr {$core_x1 - 10.0}]] \
  -pin_names $ahb -group -order

place_pins -hor_layers M4 -ver_layers M5
