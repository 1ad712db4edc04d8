# Floorplan

# Outline from the synthesized area, macros counted
export PRE_FLOORPLAN_TCL = $(DPD_FLOW)/scripts/floorplan_outline.tcl
export DPD_UTILIZATION = 52
export DPD_ASPECT_MIN = 1.0
export DPD_ASPECT_MAX = 1.3
export DPD_CORE_MARGIN = 2.16

# The outline was fixed at RTL freeze, from release 1.0's synthesis. A later RTL change keeps
# this core (x and y, um), and its utilization follows the new synthesized area.
export DPD_FROZEN_CORE = 200.178 200.340

# Taps, buffers and repair add up to this many points by the end of placement. Repair at
# the floorplan also removes synthesis buffers, which can take up to this many away.
export DPD_UTILIZATION_GROWTH = 15
export DPD_UTILIZATION_SHRINK = 2

# Pins by edge, placed with the outline
export FOOTPRINT_TCL = $(DPD_FLOW)/scripts/pins.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(DPD_FLOW)/scripts/scan_swap.tcl
export DPD_SCAN_EXCLUDE = u_clock_reset.u_rst_sync.* u_clock_reset.u_hrst_sync.* \
  u_clock_reset.rst_n_stage_* u_clock_reset.hresetn_stage_* u_clock_reset.run_count* \
  u_clock_reset.rst_sync_reg* u_clock_reset.alive*

# Macros: the table band and the capture tile
export MACRO_PLACEMENT_TCL = $(DPD_FLOW)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export DPD_TAP_CHANNEL = 26
export DPD_CAPTURE_CHANNEL = 20
export DPD_MACRO_GAP = 0.5

# The two copies of a table bank stand one above the other. The gap between them leaves the
# router M4 tracks to reach the upper copy's lowest pins, which are on its edge.
export DPD_MACRO_STACK_GAP = 0.96

# Power grid and the M7 reservation
export PRE_PDN_TCL = $(DPD_FLOW)/scripts/m7_reserve.tcl
export PDN_TCL = $(DPD_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL = $(DPD_FLOW)/scripts/pdn_m7_pads.tcl
export DPD_M7_RESERVED = 1/3
export DPD_M7_BANDS = 6

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
