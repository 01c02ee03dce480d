source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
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

set_propagated_clock [all_clocks]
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
