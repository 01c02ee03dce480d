source $::env(KERRIA_FLOW)/plan.tcl

# Places the ports matching patterns evenly along one die edge between two coordinates,
# in bus order, on the tracks of the layer.
proc place_pin_row {patterns layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set names [lsort -dictionary -unique $names]
  if {![llength $names]} {
    utl::error FLW 909 "No port matches $patterns."
  }

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west" || $edge eq "east"} {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  }
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $pitch} {
    utl::error FLW 910 "[llength $names] ports do not fit between $from and $to um on the $edge edge."
  }

  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set plan [macro_plan]
dict for {name place} $plan {
  set master [[$block findInst $name] getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[string match *u_channel_ram/* $name]} {
    set channel_bottom [lindex $place 1]
    set channel_top [expr {$channel_bottom + $height}]
  } elseif {[string match *u_out_ram/* $name]} {
    set gap_top [lindex $place 1]
  } elseif {[string match *u_work_ram/* $name]} {
    set gap_bottom [expr {[lindex $place 1] + $height}]
  }
}

# CHANNEL INGRESS
# West on M6, over the channel RAM, whose column blocks M1 to M4 along the edge.
place_pin_row {in_*} M6 west [expr {$channel_bottom + 2}] [expr {$channel_top - 2}]

# WEIGHT EGRESS
# East on M4, in the gap between the outgoing and working RAMs.
place_pin_row {out_*} M4 east [expr {$gap_bottom + 2}] [expr {$gap_top - 2}]

# CLOCKS AND RESETS
# At the south-west corner, under the west SRAM column, where the clock spine ends.
place_pin_row {clk axi_clk rst_n axi_rst_n} M5 south [expr {$x0 + 2}] [expr {$x0 + 10}]

# TEST AND AXI4-LITE
# South, with the AXI4-Lite ports centred and the test ports between them and the clocks.
set middle [expr {($x0 + $x1) / 2}]
place_pin_row {s_axi_*} M5 south [expr {$middle - 30}] [expr {$middle + 30}]
place_pin_row {scan_*} M5 south [expr {$x0 + 20}] [expr {$middle - 35}]
