# Urmia-DPD, functional mode as the flow reads it from the clock tree on (ps, fF)

source $::env(DPD_ROOT)/constraints/urmia_dpd_flow.sdc

# Fanout limit for the repairs before routing
# A select net with many loads holds its slew limit at global route and breaks it once routed,
# because its wire sets the slew. Nets above the limit are split by the design repair of the
# tree stage and of global routing. The value is derived in the implementation plan, section
# "Fanout limit".
set_max_fanout 64 [current_design]
