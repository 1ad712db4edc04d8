# Urmia-DPD, functional mode as the holdsplit flow variant reads it (ps, fF)

source $::env(DPD_ROOT)/constraints/urmia_dpd_flow.sdc

# Fanout limit for the repairs before routing
# In run full-3 a 105-load select net met its slew limit at global route and broke it at FF
# once routed, because its slew is set by the wire. Nets above the limit are split by the
# resizer's design repair at the tree stage and after global routing.
set_max_fanout $::env(DPD_FANOUT_LIMIT) [current_design]
