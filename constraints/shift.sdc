# CLOCKS
# The tester shifts at 50 MHz on both clock ports, with rising edges together.
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name axi_aclk -period 20.0 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.600 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_aclk}]

# SCAN ENABLE
# Left free, so that shift, capture and the scan_en tree to every SCE pin are all timed at the shift clock. The
# tester changes scan_en with the port budget below, between the last shift edge and the capture edge.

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
# Half the shift period on every port, counted from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs [get_ports {
    rst_n scan_en scan_in[*]
    pair_valid pair_data[*]
    entropy_req_valid entropy_req_data[*] entropy_rsp_ready entropy_wb_valid entropy_wb_data[*]
    intra_req_valid intra_req_data[*] intra_rsp_ready intra_wb_valid intra_wb_data[*]
    vector_req_valid vector_req_data[*] vector_rsp_ready vector_wb_valid vector_wb_data[*]
}]
set core_outputs [get_ports {
    scan_out[*]
    pair_ready entropy_req_ready entropy_rsp_valid entropy_rsp_data[*] entropy_wb_ready
    intra_req_ready intra_rsp_valid intra_rsp_data[*] intra_wb_ready
    vector_req_ready vector_rsp_valid vector_rsp_data[*] vector_wb_ready
}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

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
set_input_delay {*}$axi_outside -max 10.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 10.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
