# Routing

export PRE_GLOBAL_ROUTE_TCL = $(DPD_FLOW)/scripts/global_route_setup.tcl
