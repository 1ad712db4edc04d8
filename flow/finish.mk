# Final report and GDS

# M8 and M9 carry no resistance in the platform, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(DPD_FLOW)/scripts/final_layer_rc.tcl
