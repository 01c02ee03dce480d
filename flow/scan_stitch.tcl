source $::env(KERRIA_FLOW)/scan_rules.tcl

# Returns a port's name without its bus index brackets (scan_in[3] gives scan_in_3), because
# extraction loses the pins of an instance that carries a bus index inside its name.
proc plain_name {port} {
  return [string map {"\[" "_" "\]" ""} $port]
}

# Returns a new buffer of the platform placed beside a port.
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(KERRIA_SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the net that carries a scan input port into the block, behind its port buffer.
proc scan_source {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[plain_name $port]_buffered"]
      }
      return [$output getNet]
    }
  }
  set buffer [port_buffer $bterm "[plain_name $port]_buffer"]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block "[plain_name $port]_buffered"]
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Returns the buffer input that drives a scan output port, freed from its tie cell.
proc scan_sink {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
  } else {
    set buffer [port_buffer $bterm "[plain_name $port]_buffer"]
    set tie_net $net
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  }

  # The tie cell that held the port at 0 goes when nothing else reads it.
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set loads [expr {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] - 1}]
        if {$tie_net eq $net} {
          $iterm disconnect
          odb::dbInst_destroy [$iterm getInst]
        } elseif {$loads == 0} {
          odb::dbInst_destroy [$iterm getInst]
          odb::dbNet_destroy $tie_net
        }
        break
      }
    }
  }
  return $input
}

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set chains $::env(KERRIA_SCAN_CHAINS)
set limit $::env(KERRIA_SCAN_CHAIN_LIMIT)
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [lindex [clock_port [$inst findITerm CLK]] 0] {
    clk     { lappend core_flops $entry }
    axi_clk { lappend axi_flops $entry }
    default { utl::error FLW 911 "[$inst getName] is clocked by neither clk nor axi_clk." }
  }
}

# CHAIN PLAN
# The last chain holds the axi_clk registers, as the constraints assume. The clk registers
# are cut into vertical stripes of equal count, one a chain, and each chain climbs the west
# half of its stripe and comes back down the east half, so that it starts and ends in the south.
set core_chains [expr {$chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
# Longer chains are still stitched, so that the rest of the flow runs, and the floorplan
# check reports them.
if {$per_chain > $limit || [llength $axi_flops] > $limit} {
  utl::warn FLW 912 "Chains of $per_chain clk and [llength $axi_flops] axi_clk registers exceed $limit."
}

proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $up $down]
}

set plan {}
set core_flops [lsort -integer -index 1 $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $per_chain}]
  lappend plan $chain [chain_order [lrange $core_flops $first [expr {$first + $per_chain - 1}]]]
}
lappend plan [expr {$chains - 1}] [chain_order $axi_flops]

# STITCH
# SDFH has only QN, so each stage inverts the shifted data.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {chain flops} $plan {
  set previous [scan_source "scan_in\[$chain\]"]
  set index 0
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    set previous [$output getNet]
    puts $report "$chain $index [$inst getName]"
    incr index
  }
  [scan_sink "scan_out\[$chain\]"] connect $previous
  utl::info FLW 913 "Scan chain $chain: $index registers."
}
close $report
# The tree stage orders each chain again by leaf from this copy of the placement order.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
global_connect
