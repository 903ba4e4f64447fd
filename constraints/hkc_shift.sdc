source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts both domains at 100 MHz on aligned edges. No chain crosses a domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Up to 20 ps between the two clock ports, as in functional mode.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 48 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 28 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the standard derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# MODE
# Shift mode holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# CLK
# Every port of the clk domain is held to the tester's 4 ns window in this mode.
set core_clock [at_mean_arrival clk]
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $bit }]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $bit }]]
set core_inputs [concat [get_ports {rst_n req_valid req_data[*] rpt_ready}] $core_scan_in]
set core_outputs [concat [get_ports {rsp_valid rsp_data[*] rpt_valid rpt_data[*]}] $core_scan_out]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# S_AXI_ACLK
set control_clock [at_mean_arrival s_axi_aclk]
set control_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[15]}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[15]}]

set_input_delay {*}$control_clock -max 4000 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 4000 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs
