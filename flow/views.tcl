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
    # write_abstract_lef gives the outline and the pins. Its obstructions stop at the highest
    # shape, 2 um short of the north edge, and cover M8 and M9 whole, so they are replaced:
    # M1 to M7 over the outline, M8 and M9 on the power straps only, so that the SoC can
    # route over the block on M8 and M9 between the straps.
    write_abstract_lef $views/kerria_prc.lef.pins
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set obstructions {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      lappend obstructions "    LAYER $layer ;" "      RECT $outline ;"
    }
    foreach layer {M8 M9} {
      lappend obstructions "    LAYER $layer ;"
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              lappend obstructions "      RECT [lmap value $corners {ord::dbu_to_microns $value}] ;"
            }
          }
        }
      }
    }

    set input [open $views/kerria_prc.lef.pins]
    set output [open $views/kerria_prc.lef w]
    set skip 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
      if {$line eq "  OBS"} {
        set skip 1
      } elseif {$skip && $line eq "  END"} {
        set skip 0
      } elseif {$line eq "END kerria_prc"} {
        puts $output "  OBS\n[join $obstructions \n]\n  END\n$line"
      } elseif {!$skip} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $views/kerria_prc.lef.pins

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
    write_timing_model -library_name kerria_prc_$view -cell_name kerria_prc $views/kerria_prc_$view.lib.raw

    # SUPPLIES AND AREA
    # The model writes VDD and VSS as signal inputs and the area of the cells. The supplies
    # become pg_pins at the corner's voltage and the area becomes the outline's.
    set input [open $views/kerria_prc_$view.lib.raw]
    set model [read $input]
    close $input
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
      error "no nom_voltage in the $view timing model"
    }
    set die [[ord::get_db_block] getDieArea]
    set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
    set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
    set count 0
    incr count [regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$supplies" model]
    incr count [regsub {\n    area : [0-9.]+ *\n} $model "\n    area : $area;\n" model]
    foreach {pin type} {VDD primary_power VSS primary_ground} {
      set pattern [format {pin\("%s"\) \{[^\}]*\}} $pin]
      set group [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $pin $pin $type]
      incr count [regsub $pattern $model $group model]
    }
    if {$count != 4} {
      error "the $view timing model has an unexpected form: $count of 4 edits made"
    }
    set output [open $views/kerria_prc_$view.lib w]
    puts -nonewline $output $model
    close $output
    file delete $views/kerria_prc_$view.lib.raw

    # EARLY MODEL
    # write_timing_model builds each clock-to-output table from the latest path alone, so the
    # model reads the latest arrival for hold as well. A copy of the model with every such table
    # moved down to the block's earliest arrival is written for min analysis (read_liberty -min).
    source flow/early_model.tcl
  }
  default {
    error "unknown view $view"
  }
}
