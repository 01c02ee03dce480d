source $::env(KERRIA_FLOW)/scan_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Each SRAM clock pin gets a leaf buffer of its own beside the pin instead, which
# the tree builder balances like the other leaves. Hung on a shared leaf net, the pin of the
# channel RAM was reached through 90 ps of wire at a slew of 213 ps.
set sram_leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set sram_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [clock_port $pin] port gated
  if {$port eq "" || $gated} {
    continue
  }
  set root_net [$pin getNet]
  set name [$inst getName]_clock_leaf
  set buffer [odb::dbInst_create $block $sram_leaf_master [string map {/ _} $name]]
  set leaf_net [odb::dbNet_create $block [string map {/ _} $name]_net]
  $leaf_net setSigType CLOCK
  $pin disconnect
  $pin connect $leaf_net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $leaf_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_leaves
}
utl::info FLW 923 "$sram_leaves SRAM clock pins behind leaf buffers of their own."

# LEAF CLUSTERS
# Splits clock pins by location into groups of at most limit pins within a span of at most
# span database units (width plus height), halving the longer side at the median each time.
proc leaf_clusters {pins limit span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [$pin getAvgXY] $axis] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [leaf_clusters [lrange $sorted $half end] $limit $span]]
}

proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set count [llength $pins]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# CLOCK GATE CLONES
# Each unit gate drives up to 2,000 registers spread over its unit, and a deep tree behind
# it made the gated branches 190 ps later than the free ones. The gates are cloned next to
# groups of at most 24 clock pins within 30 um, so every register sits one gate below the
# top tree. The whole clock network is SLVT, which is about 15% faster.
set leaf_limit 24
set leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set clusters [leaf_clusters [sink_pins $gated_net] $leaf_limit $leaf_span]
  $gate swapMaster $gate_master
  lassign [centroid [lindex $clusters 0]] x y
  $gate setLocation $x $y
  foreach pins [lrange $clusters 1 end] {
    set name [$gate getName]_clone$clones
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    lassign [centroid $pins] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 918 "[llength $gates] clock gates, $clones clones, at most $leaf_limit pins each."

# FREE REGISTERS
# Registers without a gate get a leaf buffer for each group, so that they sit at the same
# depth as the gated ones.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set leaves 0
foreach port {clk axi_clk} {
  set net [[$block findBTerm $port] getNet]
  set pins {}
  foreach pin [sink_pins $net] {
    set inst [$pin getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && ![string match *_clock_leaf [$inst getName]]} {
      lappend pins $pin
    }
  }
  foreach cluster [leaf_clusters $pins $leaf_limit $leaf_span] {
    set name ${port}_leaf$leaves
    set buffer [odb::dbInst_create $block $leaf_master $name]
    [$buffer findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $cluster {
      $pin disconnect
      $pin connect $leaf_net
    }
    lassign [centroid $cluster] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaves
  }
}
utl::info FLW 919 "$leaves leaf buffers for free registers."

# SCAN ORDER BY LEAF
# Each chain keeps its registers but is stitched again leaf by leaf: the registers of one leaf
# net follow each other, and the leaves come in the order of their mean place on the chain's
# path by placement. Ordered by placement alone, consecutive registers often hung on
# different leaves, and 8,000 of the 10,179 hold buffers at the tree stage of run 6 sat on
# scan inputs.
set placed_file $::env(RESULTS_DIR)/scan_chains_placed.txt
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $placed_file]
set chain_members [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict lappend chain_members $chain $name
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 924 "Unparsed line in $placed_file: $line"
  }
}
close $handle

set report [open $chain_file w]
set hops 0
dict for {chain names} $chain_members {
  set groups [dict create]
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 925 "Scan register $name is not in the design."
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $inst $index]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 1]
    }
    lappend ranked [list [expr {double($total) / [llength $members]}] $members]
  }

  set first [$block findInst [lindex $names 0]]
  set previous [[$first findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set sink ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {$sink eq ""} {
    utl::error FLW 926 "scan_out\[$chain\] has no buffer to drive it."
  }
  set position 0
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      set inst [lindex $member 0]
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$chain $position [$inst getName]"
      incr position
    }
  }
  $sink disconnect
  $sink connect $previous
  incr hops [expr {[dict size $groups] - 1}]
}
close $report
utl::info FLW 927 "Scan chains stitched again by leaf: $hops hops between leaves."

# CLOCK TRUNK
# The clock enters at the south-west corner, and the tree starts at the centroid of its
# gates and leaf buffers. Strong buffers about 110 um apart carry it there.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks [sink_pins $port_net]
lassign [centroid $sinks] end_x end_y
set port_box [$port getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / (110.0 * [$block getDbUnitsPerMicron]))))}]
set net $port_net
set ::trunk_nets {}
for {set k 0} {$k <= $segments} {incr k} {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer$k]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [expr {$k < $segments ? "clk_trunk$k" : "clk_trunk"}]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend ::trunk_nets [$net getName]
  set x [expr {$start_x + ($end_x - $start_x) * $k / $segments}]
  set y [expr {$start_y + ($end_y - $start_y) * $k / $segments}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach pin $sinks {
  $pin disconnect
  $pin connect $net
}
# TREE WIRE RULE
# The trunk and every tree net above the registers route on M6 and M7 (grt_pre.tcl) at three
# times the width and twice the spacing, which gives them about a third of the resistance of
# a default M6 wire and half its coupling. The deck forbids even multiples of the minimum
# width on M4 to M7 (M6.W.3, M7.W.3), and double width broke M4.W.3 in run 4.
create_ndr -name clock_trunk -spacing *2 -width {M6:M7 *3}
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 920 "Clock trunk of [expr {$segments + 1}] buffers over [expr {$length / 1000.0}] um."

# CLOCK WIRES
source $::env(KERRIA_FLOW)/clock_wires.tcl
