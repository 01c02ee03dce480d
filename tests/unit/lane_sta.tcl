set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {RVT LVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set build_dir [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
read_verilog $build_dir/kerria_lane.v
link_design kerria_lane

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05

# Operands arrive from the SRAM read data (218 ps) through the pass multiplexer and the
# broadcast wire to every lane; the controls come straight from sequencer registers.
set operand_ports [get_ports {operand_a[*] operand_b[*]}]
set control_ports [get_ports {issue first last conj_a conj_b negate shift[*] tag[*]}]
set_input_delay -clock clk 360 $operand_ports
set_input_delay -clock clk 120 $control_ports
set_input_delay -clock clk 120 [get_ports reset]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [concat $operand_ports $control_ports]

# Each stage register group sits behind its own clock gate, so the gate finds its endpoints.
proc stage_slack {stage gate} {
  set clock_net [get_nets -of_objects [get_pins $gate/GCLK]]
  set data_pins {}
  foreach clock_pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    lappend data_pins [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "lib_pin_name == D"]
  }
  set path [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%-12s %4d flops  worst slack %7.1f ps  from %s" $stage [llength $data_pins] [get_property $path slack] $start]
}

stage_slack M1 u_multiplier.u_m1_gate.u_cell
stage_slack M2 u_multiplier.u_m2_gate.u_cell
stage_slack M3 u_multiplier.u_m3_gate.u_cell
stage_slack accumulate u_accumulator_gate.u_cell
stage_slack normalize u_result_gate.u_cell
report_checks -path_delay max -group_path_count 1 -format end
