source $::env(SCRIPTS_DIR)/load.tcl
# The placement constraints carry no reference pins, so the port budgets can be set again
# below from the routed clock arrivals.
load_design 5_3_fillcell.odb 3_place.sdc
source $::env(KERRIA_FLOW)/layer_rc.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted in a session of their own (eco_extract.tcl), and the one
# SPEF is read for both corners, so that each corner is timed as sign-off times it. Written
# from the session that extracted it, run 6's database had its wires re-encoded, with 12,000
# corner spacing markers and 20 shapes that the GDS lost.
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(KERRIA_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_state {label} {
  utl::info FLW 940 [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, slew misses %d, capacitance misses %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CONSTRAINTS
# The flow's later stages keep the port budgets against the register that stood at the mean
# clock arrival when the tree was built. Sign-off measures the mean on the routed tree, and
# in run 6 the two differed enough to leave a hold miss of 3 ps at two scan inputs, so the
# constraints are read again here on the extracted wires.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(KERRIA_SDC)
report_state "Routed"

# THRESHOLD SWAPS
# Timing is repaired by threshold swaps alone, which keep every cell's footprint, place and
# pins. A full detailed route of the routed database, which buffer and size changes would
# need, ran out of the machine's 47 GB. The resizer's own swaps need the global router opened
# around them, and closing it took the wires off the nets of one swapped inverter in run 7
# (two opens at sign-off), so the swaps are made here one by one.
set db [ord::get_db]
set widths [dict create]
set routed {}
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}

proc flavor_master {name step} {
  set order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  for {set k 0} {$k < 3} {incr k} {
    set suffix [lindex $order $k]
    if {[string match *$suffix $name]} {
      set next [lindex $order [expr {$k + $step}]]
      if {$next eq "" || $k + $step < 0} {
        return ""
      }
      set other [string range $name 0 end-[string length $suffix]]$next
      return [expr {[[ord::get_db] findMaster $other] eq "NULL" ? "" : $other}]
    }
  }
  return ""
}

# Worst slack over a list of pin names, setup (max) or hold (min).
proc worst_slack {pin_names side} {
  set worst 1e9
  foreach name $pin_names {
    foreach pin [sta::find_pin $name] {
      set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
  }
  return $worst
}

# Signal pins of an instance, by name.
proc signal_pins {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend names [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}

# Misses on one side as {endpoint {{instance guarded_pins} ...}}: the cells that drive the
# path and the capturing register. The paths are read out first, because a swap invalidates
# the timer's path objects.
proc path_misses {side margin to} {
  set block [ord::get_db_block]
  set misses {}
  set scope [expr {[llength $to] > 0 ? [list -to [lmap name $to {sta::find_pin $name}]] : {}}]
  foreach path [find_timing_paths {*}$scope -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend candidates [list [$inst getName] [signal_pins $inst]]
    }
    set endpoint [get_property $path endpoint]
    set capture [[sta::sta_to_db_pin $endpoint] getInst]
    if {$capture ne "NULL" && ![[$capture getMaster] isBlock]} {
      lappend candidates [list [$capture getName] [signal_pins $capture]]
    }
    lappend misses [list [get_full_name $endpoint] $candidates]
  }
  return $misses
}

# Swaps cells of each miss one flavor at a time toward the side's need (step -1 faster for
# setup, +1 slower for hold) while the miss is below its margin, the other side keeps its
# guard at every pin of the cell, and each swap raises the miss's slack; a swap that does not
# is taken back. A list of endpoints limits the repair to the paths that end there.
proc mend {side margin step other guard {to {}}} {
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach miss [path_misses $side $margin $to] {
    lassign $miss endpoint candidates
    set endpoint_pin [sta::find_pin $endpoint]
    foreach candidate $candidates {
      lassign $candidate name guarded
      set inst [$block findInst $name]
      while {[set slack [get_property $endpoint_pin slack_$side]] < $margin} {
        set before [[$inst getMaster] getName]
        set next [flavor_master $before $step]
        if {$next eq "" || [worst_slack $guarded $other] < $guard} {
          break
        }
        replace_cell $name $next
        if {[worst_slack $guarded $other] < $guard || [get_property $endpoint_pin slack_$side] <= $slack} {
          replace_cell $name $before
          break
        }
        incr swapped
      }
    }
    set slack [get_property $endpoint_pin slack_$side]
    if {$slack < 0} {
      lappend left "$endpoint [format %.1f $slack]"
    }
  }
  utl::info FLW 943 "[expr {$side eq "max" ? "Setup" : "Hold"}]: $swapped threshold swaps,\
    [llength $left] endpoints still below 0 ps: [lrange $left 0 4]"
}

# CLOCK SKEW
# The specification holds the routed tree at SS to 350 ps of insertion and 80 ps of skew over
# the register and SRAM clock pins of clk (clock gates are cells of the tree and not counted).
# The tree is SLVT throughout, so only its earliest branches can move: the cell that drives a
# branch's registers (a gate clone or a leaf buffer) is made one flavor slower at a time while
# the branch's earliest register lies more than KERRIA_ECO_SKEW_GOAL before the latest one.
# A swap is kept only where the branch's earliest arrival rises, none of its registers
# becomes later than the latest register, and no clock pin of the branch gets a slower
# transition than the slowest clock pin had before this step. Each swap is logged. The
# arrivals are the latest rising arrivals of clk, as scripts/check_clock_tree takes them.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq "clk"} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc branch_span {pins} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]]
}

set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  if {[clock_arrival $pin] eq ""} {
    continue
  }
  dict lappend branches [[$driver getInst] getName] $pin
}
if {[dict size $branches] == 0} {
  utl::error FLW 951 "No register or SRAM clock pin carries a clk arrival."
}
set spans [dict create]
dict for {name pins} $branches {
  dict set spans $name [branch_span $pins]
}
set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
set slew_limit [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 2}]]
set goal [expr {$latest - $::env(KERRIA_ECO_SKEW_GOAL)}]
utl::info FLW 952 [format "Clock skew: %d branches, clk registers from %.1f to %.1f ps (skew %.1f ps),\
  branches earlier than %.1f ps are slowed, slowest clock pin %.1f ps." \
  [dict size $branches] $earliest $latest [expr {$latest - $earliest}] $goal $slew_limit]
set clock_swaps 0
foreach item [lsort -real -index 1 [lmap name [dict keys $spans] {list $name [lindex [dict get $spans $name] 0]}]] {
  set name [lindex $item 0]
  set inst [$block findInst $name]
  set pins [dict get $branches $name]
  while {[lindex [set span [dict get $spans $name]] 0] < $goal} {
    set before [[$inst getMaster] getName]
    set next [flavor_master $before 1]
    if {$next eq ""} {
      break
    }
    replace_cell $name $next
    set after [branch_span $pins]
    if {[lindex $after 0] <= [lindex $span 0] || [lindex $after 1] > $latest || [lindex $after 2] > $slew_limit} {
      replace_cell $name $before
      break
    }
    dict set spans $name $after
    incr clock_swaps
    utl::info FLW 953 [format "%s %s -> %s: earliest register %.1f -> %.1f ps, latest %.1f ps" \
      $name $before $next [lindex $span 0] [lindex $after 0] [lindex $after 1]]
  }
}
dict for {name pins} $branches {
  dict set spans $name [branch_span $pins]
}
set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
utl::info FLW 954 [format "Clock skew: %d swaps, clk registers from %.1f to %.1f ps (skew %.1f ps)." \
  $clock_swaps $earliest $latest [expr {$latest - $earliest}]]

set setup_margin $::env(KERRIA_ECO_SETUP_MARGIN)
set hold_margin $::env(KERRIA_ECO_HOLD_MARGIN)
set setup_guard $::env(KERRIA_ECO_HOLD_SETUP_GUARD)
set hold_guard $::env(KERRIA_ECO_SETUP_HOLD_GUARD)
mend max $setup_margin -1 min $hold_guard
mend min $hold_margin 1 max $setup_guard

# LANE STAGES
# The worst setup slacks of a lane's three multiplier stages must lie within 94 ps of one
# another. Where a lane spreads wider than KERRIA_ECO_STAGE_SPREAD, the paths into its
# slower stages are made faster, so that no stage is slowed to meet it. In run 8 the M1 paths
# of lane 2 ended 110.7 ps below M2 after routing, against 82.8 ps at global route.
set stage_pins [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL"
      && [regexp {^(g_lane\\\[\d+\\\]\.u_lane)/u_multiplier/u_m([123])_gate/} [[$driver getInst] getName] -> lane stage]} {
    dict lappend stage_pins $lane $stage [$inst getName]/D
  }
}
if {[dict size $stage_pins] == 0} {
  utl::error FLW 946 "No multiplier stage registers behind u_m1_gate, u_m2_gate or u_m3_gate."
}
set stage_spread $::env(KERRIA_ECO_STAGE_SPREAD)
dict for {lane stages} $stage_pins {
  set pins [dict create]
  foreach {stage pin} $stages {
    dict lappend pins $stage $pin
  }
  set slacks [dict create]
  foreach stage {1 2 3} {
    if {![dict exists $pins $stage]} {
      utl::error FLW 947 "$lane has no M$stage registers."
    }
    dict set slacks $stage [worst_slack [dict get $pins $stage] max]
  }
  set goal [expr {[tcl::mathfunc::max {*}[dict values $slacks]] - $stage_spread}]
  foreach stage {1 2 3} {
    if {[dict get $slacks $stage] < $goal} {
      utl::info FLW 948 [format "%s M%d at %.1f ps, raised toward %.1f ps" $lane $stage [dict get $slacks $stage] $goal]
      mend max $goal -1 min $hold_guard [dict get $pins $stage]
    }
  }
  utl::info FLW 949 [format "%s stages: M1 %.1f ps, M2 %.1f ps, M3 %.1f ps" $lane \
    {*}[lmap stage {1 2 3} {worst_slack [dict get $pins $stage] max}]]
}

# SLEW
# A driver whose load pins see too slow a transition is made one flavor faster, where hold
# at its pins keeps the guard.
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set slewed 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> load]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin [sta::find_pin $load]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set count [sta::max_slew_violation_count]
  for {set step 0} {$step < 2 && [sta::max_slew_violation_count] == $count} {incr step} {
    set before [[$inst getMaster] getName]
    set next [flavor_master $before -1]
    if {$next eq "" || [worst_slack [signal_pins $inst] min] < $hold_guard} {
      break
    }
    replace_cell [$inst getName] $next
    if {[worst_slack [signal_pins $inst] min] < $hold_guard} {
      replace_cell [$inst getName] $before
      break
    }
    incr slewed
  }
}
utl::info FLW 945 "Slew: $slewed threshold swaps at the drivers of [sta::max_slew_violation_count] pins left over their limit."
report_state "After the swaps"

# CHECKS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $widths $name] || [dict get $widths $name] != [[$inst getMaster] getWidth]} {
    utl::error FLW 942 "$name was added or changed its width."
  }
}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 944 "$name lost its routed wire."
  }
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
