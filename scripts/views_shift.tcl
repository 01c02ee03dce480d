source [file dirname [info script]]/layout_common.tcl
set corner $::env(CORNER)
read_pending views_shift_$corner
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set read_dir [expr {[info exists ::env(READ_DIR)] ? $::env(READ_DIR) : "$build/views_read"}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Setup and hold that an input needs against the edge at the clock port, the worst over every
# check that it reaches, by capture clock: {clock {setup value hold value}}. Setup is the period
# less the slack and the arrival at the port, hold the arrival less the slack.
proc input_arcs {port} {
  set arcs [dict create]
  foreach {kind side} {setup max hold min} {
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
      if {![$path_end is_check] && ![$path_end is_gated_clock]} {
        continue
      }
      set clock [sta::get_name [[$path_end target_clk_edge] clock]]
      set start [ps [[[$path_end path] start_path] arrival]]
      set slack [ps [$path_end slack]]
      if {$kind eq "setup"} {
        set value [expr {[ps [[[$path_end target_clk_edge] clock] period]] - $slack - $start}]
      } else {
        set value [expr {$start - $slack}]
      }
      if {![dict exists $arcs $clock $kind] || $value > [dict get $arcs $clock $kind]} {
        dict set arcs $clock $kind $value
      }
    }
  }
  return $arcs
}

# Earliest and latest arrival at an output, by launch clock: {clock {min value max value}}.
proc output_arcs {port} {
  set arcs [dict create]
  foreach side {min max} {
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path_end eq ""} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [[[$path_end path] start_path] tag] -> clock]} {
        error "no launch clock in the path tag of [get_full_name $port]"
      }
      set value [ps [$path_end data_arrival_time]]
      if {![dict exists $arcs $clock $side]
          || ($side eq "min" && $value < [dict get $arcs $clock $side])
          || ($side eq "max" && $value > [dict get $arcs $clock $side])} {
        dict set arcs $clock $side $value
      }
    }
  }
  return $arcs
}

if {[catch {
  # DESIGN AT ONE CORNER
  set list_name [string toupper $corner]_LIB_FILES
  if {![info exists ::env($list_name)]} {
    error "$list_name is not set"
  }
  foreach file $::env($list_name) {
    read_liberty $file
  }
  require_file $database
  require_file $spef
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  require_file $views/timing_model_shift.sdc
  read_sdc $views/timing_model_shift.sdc

  # SCAN ENABLE LEFT FREE
  # With scan_en held at 1 OpenSTA passes no clock edge through the clock gates, so most chains
  # would start and end at unclocked registers. The case analysis on scan_en is removed, so the
  # clocks pass the gates through the same cells as in shift, and the paths from scan_en to the
  # scan enables and clock gates are timed as well.
  unset_case_analysis [get_ports scan_en]
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  puts [format "NOTE %s corner, shift constraints with scan_en free, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner [worst_slack -max] [worst_slack -min]]

  # PORTS
  set core_chains {}
  for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_chains $chain
  }
  set untimed {}
  set rows {}
  foreach {label names direction} [list \
    "scan_in\[30:0\]" [lmap chain $core_chains {string cat scan_in\[ $chain \]}] input \
    "scan_in\[31\]" {scan_in[31]} input \
    scan_en {scan_en} input \
    "scan_out\[30:0\]" [lmap chain $core_chains {string cat scan_out\[ $chain \]}] output \
    "scan_out\[31\]" {scan_out[31]} output] {
    set worst [dict create]
    foreach name $names {
      set port [get_ports $name]
      if {$direction eq "input"} {
        set arcs [input_arcs $port]
        set kinds {setup hold}
      } else {
        set arcs [output_arcs $port]
        set kinds {min max}
      }
      if {[dict size $arcs] == 0} {
        lappend untimed $name
      }
      dict for {clock values} $arcs {
        foreach kind $kinds {
          if {![dict exists $values $kind]} {
            lappend untimed "$name $kind"
            continue
          }
          set value [dict get $values $kind]
          set earlier [expr {$kind eq "min"}]
          if {![dict exists $worst $clock $kind]
              || ($earlier && $value < [lindex [dict get $worst $clock $kind] 0])
              || (!$earlier && $value > [lindex [dict get $worst $clock $kind] 0])} {
            dict set worst $clock $kind [list $value $name]
          }
        }
      }
    }
    dict for {clock values} $worst {
      set figures [dict map {kind entry} $values {format "%.1f ps at %s" {*}$entry}]
      figure shift:$corner:$label:$clock [join [lmap {kind text} $figures {string cat "$kind " $text}] ", "]
      if {$direction eq "input"} {
        lappend rows [list "``$label``" "``$clock``" [format %.1f [lindex [dict get $values setup] 0]] \
          [format %.1f [lindex [dict get $values hold] 0]] "" ""]
      } else {
        lappend rows [list "``$label``" "``$clock``" "" "" [format %.1f [lindex [dict get $values min] 0]] \
          [format %.1f [lindex [dict get $values max] 0]]]
      }
    }
  }
  set listed [expr {[llength $untimed] ? ": [join $untimed {, }]" : ""}]
  check shift:ports [expr {[llength $untimed] == 0 && [llength $rows] > 0}] \
    "[llength $rows] rows, [llength $untimed] ports or arcs untimed$listed"

  # TABLE ROWS
  # One list-table row of the integration notes for each line above.
  set handle [open $read_dir/shift_ports_$corner.rst w]
  foreach row $rows {
    set cells [concat [dict get {slow SS fast FF} $corner] $row]
    set items [lmap cell $cells {expr {$cell eq "" ? "-" : "- $cell"}}]
    puts $handle "   * [join $items "\n     "]"
  }
  close $handle
} message]} {
  check run 0 $message
}

finish
