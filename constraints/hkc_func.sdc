source /opt/signoff/sdc.tcl

# CLOCKS
# The core period is 941 ps. The 1.25 GHz speed grade reads these constraints with CLK_PERIOD set to 800,
# and every port budget below keeps its absolute value there.
set clk_period 941
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]

# The chip's divider makes s_axi_aclk from clk, so every rising edge of s_axi_aclk falls on one of clk.
# Paths between the two clocks are timed as synchronous.
create_clock -name s_axi_aclk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clocks enter on separate ports, and the chip may place their edges up to 20 ps apart in either
# direction (integration notes, section Clocks). Paths between them carry that offset on top.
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
# Functional mode holds scan_en low, so every flop takes D and every clock gate follows its enable.
# A flow run that sets scan_en_free times shift and capture together instead, so that hold repair sees the chains.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay -clock clk -max 470 [get_ports scan_en]
    set_input_delay -clock clk -min 0 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# CLK: REQUEST, REPLY AND REPORT
set core_clock [at_mean_arrival clk]

set request_ports [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -max 376 $request_ports
set_input_delay {*}$core_clock -min 0 $request_ports

set reply_ports [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_clock -max 424 $reply_ports
set_output_delay {*}$core_clock -min 0 $reply_ports

set_input_delay {*}$core_clock -max 330 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_clock -max 330 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {rpt_valid rpt_data[*]}]

# The core reset comes from the chip's reset logic in the clk domain and gets the request's budget. Inside,
# it reaches only each unit's reset register and the few port-facing bits that it clears directly.
set_input_delay {*}$core_clock -max 376 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan ports are idle in this mode but stay timed. They get half a period each way, because the chip's
# test controller that drives them sits beside the block.
set scan_budget [expr {$clk_period / 2}]
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $bit }]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $bit }]]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# S_AXI_ACLK: CONTROL
set control_clock [at_mean_arrival s_axi_aclk]

set control_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$control_clock -max 941 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs

set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$control_clock -max 941 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

set_input_delay {*}$control_clock -max 941 [get_ports s_axi_aresetn]
set_input_delay {*}$control_clock -min 0 [get_ports s_axi_aresetn]

set_input_delay {*}$control_clock -max 941 [get_ports {scan_in[15]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control_clock -max 941 [get_ports {scan_out[15]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[15]}]
