source $::env(KERRIA_FLOW)/scan_rules.tcl

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest register on the same ungated clock.
set block [ord::get_db_block]
dict for {name root} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set load [$inst findITerm CLK]
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [clock_port $load] ne [list $root 0]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$load getNet]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 916 "No register leaf of $root near $name."
  }
  $pin connect [lindex $best 1]
  utl::info FLW 917 "$name clocked from [[lindex $best 1] getName]."
}

# TIMING REPAIR
# The constraints are read again now that the tree is built, so that the port budgets count
# from the mean clock arrival.
set ::clock_tree_built 1
source $::env(KERRIA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
