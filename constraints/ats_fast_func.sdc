# Functional mode of the 1.25 GHz grade: clk at 800 ps and cfg_clk at 1,600 ps. The constraints are those of
# constraints/ats_func.sdc, with the period and every port budget scaled to the same share of it (40% on the
# transaction-layer and scan ports, 50% on the fill and AXI4-Lite ports).
# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
# cfg_clk is clk divided by two outside the block and rises with every other rising edge of clk, so both are timed together.
create_clock -name cfg_clk -period 1600 -waveform {0 800} [get_ports cfg_clk]

# TEST CONTROLS
# Functional mode: the test mode is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/ats_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# RESETS
# rst_n is asynchronous and enters a two-stage synchronizer on clk: its wire is bounded to one period of clk.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
# rst_n changes at any time, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and enters a two-stage synchronizer on cfg_clk: its wire is bounded to one period of cfg_clk.
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [get_property [get_clocks cfg_clk] period]
# cfg_rst_n changes at any time, so no hold check applies to it.
set_false_path -hold -from [get_ports cfg_rst_n]

# The grade takes the base revision's completion budgets, 40% of the period like the other transaction-layer ports.
set completion_budget 320

# Translation request
set_input_delay {*}$core -max 320 [get_ports {treq_valid treq_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {treq_valid treq_data[*]}]
set_output_delay {*}$core -max 320 [get_ports treq_ready]
set_output_delay {*}$core -min 0 [get_ports treq_ready]

# Translation completion
set_input_delay {*}$core -max $completion_budget [get_ports tcpl_ready]
set_input_delay {*}$core -min 0 [get_ports tcpl_ready]
set_output_delay {*}$core -max $completion_budget [get_ports {tcpl_valid tcpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tcpl_valid tcpl_data[*]}]

# Invalidate request
set_input_delay {*}$core -max 320 [get_ports ireq_ready]
set_input_delay {*}$core -min 0 [get_ports ireq_ready]
set_output_delay {*}$core -max 320 [get_ports {ireq_valid ireq_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ireq_valid ireq_data[*]}]

# Invalidate completion
set_input_delay {*}$core -max $completion_budget [get_ports {icpl_valid icpl_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {icpl_valid icpl_data[*]}]
set_output_delay {*}$core -max $completion_budget [get_ports icpl_ready]
set_output_delay {*}$core -min 0 [get_ports icpl_ready]

# Page table fill
set_input_delay {*}$core -max 400 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 400 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# AXI4-Lite configuration
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                           axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 800 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 800 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan chains: chain 31 holds the cfg_clk flops, chains 0 to 30 the clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 320 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 320 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 320 [get_ports {scan_in[31]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$config -max 320 [get_ports {scan_out[31]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[31]}]
