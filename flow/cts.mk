# Clock tree

# The flow drops SDC_FILE after the floorplan, so the functional SDC is passed again under a
# name of our own. The tree's hooks read it once the tree is built.
export DPD_FLOW_SDC = $(DPD_ROOT)/constraints/urmia_dpd_tree.sdc

export PRE_CTS_TCL = $(DPD_FLOW)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(DPD_FLOW)/scripts/cts_finish.tcl

# The tree builder gives every gate the latency of a register. cts_finish.tcl then feeds each
# gate from the point of the tree that lines its registers up with the rest, so the builder
# adds no delay of its own for the gates' subtrees.
# BUFx16f brings the clk_dpd registers about 14 ps earlier at SS than BUFx12, on the long
# wires of the upper tree levels.
export DPD_CLOCK_BUFFER = BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)
export DPD_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_$(PRIMARY_VT_TAG)
# Leaf clusters of at most 20 registers within 30 um. With 40 registers over 80 um a leaf
# buffer drove about 70 fF and its registers saw 90 ps slews and a spread of 25 ps at SS.
export DPD_CLUSTER_SIZE = 20
DPD_CLUSTER_DIAMETER = 30
export CTS_ARGS = -buf_list $(DPD_CLOCK_BUFFER) -root_buf $(DPD_CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $(DPD_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(DPD_CLUSTER_DIAMETER) -repair_clock_nets -no_insertion_delay

# Balancing: branches within this many ps are left alone, a delay buffer counts this many, and
# a gate or SRAM is fed from a net that passes within this many um, where one does
export DPD_CLOCK_TOLERANCE = 10
export DPD_CLOCK_BUFFER_DELAY = 30
export DPD_CLOCK_REACH = 30

# Own registers are delayed to meet a late gated branch only up to this arrival (ps at the
# slow corner), which leaves room for the spread under the 350 ps insertion limit.
export DPD_CLOCK_LATENCY_CAP = 325

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after the SDC has been
# read again, not by the stage itself.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
