# functional mode, times in ps and loads in fF

# core_clk
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports clk]

# axi_clk is clk divided by two outside the block, rising edges aligned
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and s_axi_aclk may arrive up to 20 ps apart at the ports, so paths
# between the two clocks carry that skew on top of the usual uncertainty
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# test mode
# scan_mode is tied low in functional use, which selects the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]
# scan_en is tied low in functional use, so flops capture and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports out_*]
set_load 4 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# west edge, from the transform partition
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_first in_last_repeat in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_first in_last_repeat in_data*}]

# east edge, to the volume writer
set_output_delay {*}$core_outside -max 550 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# north edge, AXI4-Lite
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# north edge, core reset and scan
set_input_delay {*}$core_outside -max 500 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
