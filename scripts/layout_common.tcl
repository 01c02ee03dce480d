# DATABASES
# ODB names the database (the final one by default) and SPEF its parasitics. Without SPEF,
# the SPEF beside the database is read where there is one, and wires are estimated otherwise.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/kerria_prc"}]
set results $build/results/asap7/kerria_prc/base
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} elseif {[file exists [file rootname $database].spef]} {
  set spef [file rootname $database].spef
} else {
  set spef ""
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# RESULTS
# A known miss stands in signoff/pending under PREFIX_NAME (colons as underscores). It is
# still run and printed, and a row whose check passes is a fault of its own.
set passed 0
set failed 0
set pending [dict create]
set pending_used [dict create]

proc read_pending {prefix} {
  global pending
  set ::prefix $prefix
  if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^(${prefix}_\\S+)\\s+(.*)\$" $line -> key reason]} {
        dict set pending $key $reason
      }
    }
    close $handle
  }
}

proc check {name ok detail} {
  global passed failed pending pending_used
  set key ${::prefix}_[string map {: _} $name]
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } elseif {[dict exists $pending $key]} {
    puts "PENDING $name: $detail ([dict get $pending $key])"
    dict set pending_used $key 1
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc figure {name detail} {
  puts "FIGURE $name: $detail"
}

proc finish {} {
  global passed failed pending pending_used
  foreach key [dict keys $pending] {
    if {![dict exists $pending_used $key]} {
      puts "FAIL pending: $key is listed in signoff/pending but nothing fails under it"
      incr failed
    }
  }
  puts "$passed passed, $failed failed, [dict size $pending_used] pending"
  exit [expr {$failed > 0}]
}

proc require_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
}

# SLOW CORNER
# Only the SS views are loaded, so every arrival and slack is the slow corner's.
proc load_slow_corner {} {
  global database spef flow_home
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
  if {[llength $libraries] != 15} {
    error "[llength $libraries] of the 15 SS cell libraries found in $lib_dir"
  }
  foreach file $libraries {
    read_liberty $file
  }
  foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
    require_file $lib_dir/$macro.lib
    read_liberty $lib_dir/$macro.lib
  }

  require_file $database
  read_db $database
  set ::clock_tree_built [tree_built]
  read_sdc flow/kerria_prc_func.sdc

  # Without parasitics, clock wires are estimated as the tree stage estimates them.
  if {$spef ne ""} {
    require_file $spef
    read_spef $spef
    puts "NOTE $database with $spef"
  } else {
    source $flow_home/platforms/asap7/setRC.tcl
    source flow/clock_wires.tcl
    estimate_parasitics -placement
    puts "NOTE $database with wires estimated from placement"
  }
  puts "NOTE tree built $::clock_tree_built, worst setup slack [format %.1f [worst_slack -max]] ps"
}

# CELL KINDS
proc register_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  return ""
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

# CLOCK TRACE
# The clock port that reaches a net through buffers, inverters and clock gates, and the
# clock gate nearest to the net: {port gate}. Both are empty where any other cell drives it.
set net_sources [dict create]

proc net_source {net} {
  global net_sources
  if {$net eq "NULL"} {
    return {"" ""}
  }
  if {[dict exists $net_sources $net]} {
    return [dict get $net_sources $net]
  }
  set source {"" ""}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] ""]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [list [lindex [net_source [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set source [net_source [[$inst findITerm A] getNet]]
    }
  }
  dict set net_sources $net $source
  return $source
}

# The tree is built once no register, clock gate or SRAM clock pin hangs on a clock port.
proc tree_built {} {
  set block [ord::get_db_block]
  foreach port {clk axi_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[register_kind [$iterm getInst]] ne ""} {
        return 0
      }
    }
  }
  return 1
}
