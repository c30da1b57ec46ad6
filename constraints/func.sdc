# CLOCKS
# CORE_PERIOD (Tcl or environment) is 7.5 for the premium revision. axi_aclk follows it at twice the period.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.8
}
set axi_period [expr {2 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_aclk -period $axi_period [get_ports axi_aclk]

# Setup uncertainty is 3% of the period, but never below the base revision's 0.234 and 0.468 ns,
# which the locked limits hold for the premium revision too.
set_clock_uncertainty -setup [format %.3f [expr {max(0.03 * $core_period, 0.234)}]] [get_clocks clk]
set_clock_uncertainty -setup [format %.3f [expr {max(0.03 * $axi_period, 0.468)}]] [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_aclk}]

# SCAN ENABLE
# Sign-off holds scan_en at 0 here because shift is timed in a mode of its own. The flow reads this file
# with scan_en free, so that its hold repair also covers the shift paths between scan flops.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS ON CLK
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Descriptors and entropy port
set west_inputs [get_ports {
    pair_valid pair_data[*]
    entropy_req_valid entropy_req_data[*] entropy_rsp_ready entropy_wb_valid entropy_wb_data[*]
}]
set west_outputs [get_ports {pair_ready entropy_req_ready entropy_rsp_valid entropy_rsp_data[*] entropy_wb_ready}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# Intra and vector ports
set east_inputs [get_ports {
    intra_req_valid intra_req_data[*] intra_rsp_ready intra_wb_valid intra_wb_data[*]
    vector_req_valid vector_req_data[*] vector_rsp_ready vector_wb_valid vector_wb_data[*]
}]
set east_outputs [get_ports {
    intra_req_ready intra_rsp_valid intra_rsp_data[*] intra_wb_ready
    vector_req_ready vector_rsp_valid vector_rsp_data[*] vector_wb_ready
}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Core reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# scan_en only switches in shift mode, where it has half of the 20 ns shift period. The flow times it free
# against one whole core period instead, which is still shorter than that budget, so its buffer tree is
# not sized for the functional port budget that never applies to it.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# PORTS ON AXI_ACLK
set axi_outside [at_mean_arrival axi_aclk]

set axi_inputs [get_ports {
    axi_aresetn
    s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
}]
set_input_delay {*}$axi_outside -max [expr {0.5 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.5 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
