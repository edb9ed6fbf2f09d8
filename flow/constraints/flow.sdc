# the flow's constraints: the functional mode with scan_en left free, so that
# repair sees the shift paths and buffers the enable. scan_mode stays at 0.
# Sign-off times func and shift each in its own mode.
source [file join $::env(FLOW_CONSTRAINTS) func.sdc]

unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and must settle within one
# 100 MHz shift cycle, which is 10 core_clk or 5 axi_clk cycles. Both counts
# are in cycles of the capturing clock, and the hold checks stay on the
# launching edge.
set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]
