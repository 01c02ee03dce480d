source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]

# axi_clk is divided by two from the source of clk outside the block, so it is timed
# synchronously with clk and rises on every second rising edge of clk.
create_clock -name axi_clk -period 1882 -waveform {0 941} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift is off, and the reset synchronizers are bypassed only in test. The scan flops keep
# a setup and hold check on SI that no condition disables, so the flow still repairs the
# shift paths for hold under this mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# CHANNEL INGRESS
set ingress_inputs [get_ports {in_valid in_data[*] in_exponent[*] in_subband[*] in_last}]
set_input_delay {*}$core -max 376 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 376 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# WEIGHT EGRESS
set egress_outputs [get_ports {out_valid out_data[*] out_exponent[*] out_subband[*] out_last}]
set_output_delay {*}$core -max 470 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 470 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 1035 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1035 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST
# Chain 31 holds the axi_clk registers and the other chains the clk registers. The
# enables reach registers of both clocks.
set core_test [expr {0.4 * 941}]
set axi_test [expr {0.4 * 1882}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_test [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$axi -max $axi_test -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$axi -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_test [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_test [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max $axi_test [get_ports {scan_in[31]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$axi -max $axi_test [get_ports {scan_out[31]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[31]}]

# RESETS
# rst_n and axi_rst_n are asynchronous and enter through the reset synchronizers. Their
# delay is bounded to half a clk period instead of being timed to a clock, and hold does
# not apply. The zero input delay only gives the timer an arrival to start from.
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 470 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
