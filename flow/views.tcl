set view $::env(VIEW)
set views $::env(VIEWS)
set results $::env(RESULTS)

# LIBRARIES
# A timing model is written with its own corner alone loaded. With both corners loaded, the
# fast model takes the slow clock-to-output delays, which would hide hold misses at the
# registers that the outputs feed.
if {$view in {slow fast}} {
  set corners [list $view]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# DESIGN AND PARASITICS
read_db $results/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1

switch $view {
  func {
    # NETLIST
    # Fill, decap and tap cells have no signal pins and are left out of the netlist. They
    # stay in the GDS.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/kerria_prc.v

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views/kerria_prc.lef

    # FUNCTIONAL CONSTRAINTS
    # The mode constraints are written out after they are read, not copied. The files in
    # flow/ find their reference registers on the built tree through a procedure of the
    # sign-off installation, and the written files are plain SDC with those registers fixed.
    read_sdc flow/kerria_prc_func.sdc
    write_sdc -no_timestamp -digits 3 $views/kerria_prc_func.sdc
  }
  shift {
    # SHIFT CONSTRAINTS
    read_sdc flow/kerria_prc_shift.sdc
    write_sdc -no_timestamp -digits 3 $views/kerria_prc_shift.sdc
  }
  slow -
  fast {
    # TIMING MODEL
    read_sdc $views/timing_model_func.sdc
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name kerria_prc_$view -cell_name kerria_prc $views/kerria_prc_$view.lib
  }
  default {
    error "unknown view $view"
  }
}
