source /opt/signoff/sdc.tcl

# CLOCKS
# Both clock pins run the scan shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift runs with the scan enable and the reset synchronizer bypass asserted.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays are derated twice as much.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set budget 4000

# CHANNEL INGRESS AND WEIGHT EGRESS
set core_inputs [get_ports {in_valid in_data[*] in_exponent[*] in_subband[*] in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_exponent[*] out_subband[*] out_last}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max $budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST
# Chain 31 holds the axi_clk registers and the other chains the clk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$axi -max $budget -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$axi -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max $budget [get_ports {scan_in[31]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$axi -max $budget [get_ports {scan_out[31]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[31]}]

# RESETS
# With the synchronizers bypassed the resets reach the registers directly. They stay
# asynchronous inputs, so their delay is bounded to the port budget instead of being timed
# to a clock, and hold does not apply.
set_max_delay -ignore_clock_latency $budget -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
