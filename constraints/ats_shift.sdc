# CLOCKS
# Both clocks shift at 200 MHz from the same tester clock.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# TEST CONTROLS
# Shift mode: the test mode is on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the scan flops load from their scan inputs.
set_case_analysis 1 [get_ports scan_en]

source constraints/ats_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Transaction-layer interfaces, fill and resets
# In shift the resets bypass the synchronizers and the tester drives them with the other inputs.
set core_inputs [get_ports {rst_n treq_valid treq_data[*] tcpl_ready ireq_ready icpl_valid icpl_data[*] fill_valid fill_data[*]}]
set core_outputs [get_ports {treq_ready tcpl_valid tcpl_data[*] ireq_valid ireq_data[*] icpl_ready fill_ready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite configuration and its reset
set axi_inputs [get_ports {cfg_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                           axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 2000 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 2000 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan chains: chain 31 holds the cfg_clk flops, chains 0 to 30 the clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 2000 [get_ports {scan_in[31]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[31]}]
