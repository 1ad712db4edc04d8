# Urmia-DPD, functional mode as the implementation flow reads it (ps, fF)

source $::env(DPD_ROOT)/constraints/urmia_dpd_func.sdc

# Scan enable
# Sign-off holds scan_en at 0 in functional mode and times it in scan mode at 10 ns. A net
# held constant is neither buffered nor repaired by the flow, so here scan_en is free, and
# its budget at 1 ns is whatever the clock tree leaves: the 9,500 scan enable pins then get
# a buffer tree that meets the scan budget with room to spare, and shift paths keep their
# hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_dpd] -max 0 [get_ports scan_en]

# scan_en into hclk registers
# Against clk_dpd, scan_en would have the 1 ns between a clk_dpd edge and the next hclk edge to
# reach the hclk registers, a crossing that neither mode has (functional mode holds scan_en at
# 0, scan mode runs every clock at 10 ns). The scan-mode hold buffers on its trunk then cost
# 77 ps of setup there in run full-12, so the crossing gets 2 ns, inside the 8 ns of scan mode.
set_max_delay 2000 -from [get_ports scan_en] -to [get_clocks hclk]
