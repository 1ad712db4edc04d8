# Synthesis

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Faster arithmetic on this kit: no full-adder map, and no generic ABC pass before mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Clock gates and the tap hierarchy
export SYNTH_CANONICALIZE_TCL = $(DPD_FLOW)/scripts/synth_extras.tcl
export DPD_CLOCK_GATE_MAP = $(DPD_FLOW)/synth/dpd_clock_gate_map.v
export DPD_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_$(PRIMARY_VT_TAG)
