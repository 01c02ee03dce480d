source $::env(KERRIA_FLOW)/scan_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
# The constraints are read again now that the tree is built, so that the port budgets count
# from the mean clock arrival.
set ::clock_tree_built 1
source $::env(KERRIA_SDC)
estimate_parasitics -placement

# AXI CLOCK BALANCE
# axi_clk is timed synchronously with clk, and its tree is a fifth the size of the core
# tree. Delay buffers at its root bring its mean arrival at the AXI slave to that of clk at
# the register file, so that the transfers between them keep their hold margin.
proc mean_arrival {pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical $pattern] {
    if {[get_property $pin is_register_clock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 921 "No register clock pins match $pattern."
  }
  return [expr {$total / $count}]
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set core_arrival [mean_arrival u_regfile/*/CLK]
set added 0
while {[set gap [expr {$core_arrival - [mean_arrival u_axi_slave/*/CLK]}]] > 10 && $added < 24} {
  set root_net [$port getNet]
  set buffer [odb::dbInst_create $block $delay_master axi_clk_delay$added]
  set net [odb::dbNet_create $block axi_clk_delay${added}_net]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$port_box xMax] + 2000}] [expr {[$port_box yMax] + 2000 + 300 * $added}]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
utl::info FLW 922 "axi_clk: $added delay buffers, [format %.1f $gap] ps from clk at the register file."

# SLEW AND LOAD
# The gate clones load each enable up to 90 times. The scan enable reaches 16,000 pins, and
# repair skips it while the func constraints hold it by case analysis, so the case analysis
# is lifted for this step.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# TREE NETS ON THE WIDE RULE
# Every clock net that drives only tree buffers and clock gates (not a register or SRAM clock
# pin) gets the trunk's rule. On the routed database of run 11 these nets carried about as
# much coupling capacitance as capacitance to ground (23.7 and 24.9 fF on
# clknet_2_0_0_clk_trunk), and the slew at the end of that net reached 159 ps. The nets that
# reach the registers route mostly on M2 and M3 and keep the default rule.
proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [drives_sinks $net]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr spaced
}
utl::info FLW 950 "$spaced tree nets on the clock_trunk rule."

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
