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
# Setup is repaired by threshold swaps alone. A swap keeps the cell's footprint and pins, so
# no cell moves and no wire changes. A full detailed route of the routed database, which
# buffer and size changes would need, ran out of the machine's 47 GB.
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
# The global router is opened around the swaps because it follows every change to the
# netlist, and without its data the first swap crashed the tool.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(KERRIA_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_last_gasp -verbose

# HOLD BY THRESHOLD SWAPS
# A hold miss that the route left is mended by giving cells on its path a slower threshold
# (SLVT to LVT, LVT to RVT), one cell at a time, where the worst setup slack through the cell
# stays above the guard. Footprints and wires stay as they are.
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set hold_margin $::env(KERRIA_ECO_HOLD_MARGIN)
set setup_guard $::env(KERRIA_ECO_HOLD_SETUP_GUARD)
set db [ord::get_db]

# The paths are read out first, because a swap invalidates the timer's path objects. The
# candidates are the cells that drive the path and the capturing register, whose slower
# flavor can have a shorter hold time. Each is guarded at every pin whose setup it can
# worsen, and a swap that does not raise the hold slack is taken back.
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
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
    lappend candidates [list [$inst getName] [list [get_full_name $pin]]]
  }
  set endpoint [get_property $path endpoint]
  set capture [[sta::sta_to_db_pin $endpoint] getInst]
  if {[$capture getMaster] ne "NULL" && ![[$capture getMaster] isBlock]} {
    set guarded {}
    foreach iterm [$capture getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend guarded [$capture getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend candidates [list [$capture getName] $guarded]
  }
  lappend misses [list [get_full_name $endpoint] $candidates]
}

proc worst_setup {pin_names} {
  set worst 1e9
  foreach name $pin_names {
    foreach pin [sta::find_pin $name] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

set swapped 0
set left {}
foreach miss $misses {
  lassign $miss endpoint candidates
  set endpoint_pin [sta::find_pin $endpoint]
  foreach candidate $candidates {
    lassign $candidate name guarded
    set inst [$block findInst $name]
    while {[set hold [get_property $endpoint_pin slack_min]] < $hold_margin} {
      set before [[$inst getMaster] getName]
      set slower [slower_master $before]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL" || [worst_setup $guarded] < $setup_guard} {
        break
      }
      replace_cell $name $slower
      if {[worst_setup $guarded] < $setup_guard || [get_property $endpoint_pin slack_min] <= $hold} {
        replace_cell $name $before
        break
      }
      incr swapped
    }
  }
  set slack [get_property $endpoint_pin slack_min]
  if {$slack < 0} {
    lappend left "$endpoint [format %.1f $slack]"
  }
}
utl::info FLW 943 "Hold: $swapped threshold swaps, [llength $left] endpoints still below 0 ps: [lrange $left 0 4]"
global_route -end_incremental

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $widths $name] || [dict get $widths $name] != [[$inst getMaster] getWidth]} {
    utl::error FLW 942 "$name was added or changed its width."
  }
}
check_placement -verbose

report_state "After the swaps"
write_db $::env(RESULTS_DIR)/5_route.odb
