source [file dirname [info script]]/layout_common.tcl
set corner $::env(CORNER)
read_pending views_timing_$corner
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]

# The output load of the constraints (set_load). A clock-to-output table is read at this load
# plus the pin's own capacitance, as a timing tool reads it.
set load 4.0

# Largest amount by which a model's arc may be looser than the block's: the rounding of the
# written tables and of the interpolation between their points.
set tolerance 0.5

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Latency in ps of the rising edge of a clock at a clock pin, from the late arrivals, as
# scripts/check_clock_tree takes it. Empty where the clock does not arrive.
proc latency {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set arrival [ps [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# TIMING MODEL
# Each pin group of the model, with its arcs as {type {rise value fall value}}.
proc read_model {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set model [dict create]
  foreach group [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $text] {
    set start [lindex $group 0]
    regexp -start $start {pin\("([^"]+)"\)} $text -> name
    set end [string first "\n    \}" $text $start]
    set body [string range $text $start $end]
    if {![regexp {capacitance : ([0-9.]+);} $body -> capacitance]} {
      error "pin $name of $file has no capacitance"
    }
    set arcs [dict create]
    foreach piece [lrange [timing_groups $body] 1 end] {
      if {![regexp {timing_type : (\w+);} $piece -> type]} {
        continue
      }
      set values [dict create]
      foreach {edge table} {rise rise_constraint fall fall_constraint rise cell_rise fall cell_fall} {
        set scalar [format {%s\(scalar\) \{\s*values\("([-0-9.]+)"\)} $table]
        set lookup [format {%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $table]
        if {[regexp $scalar $piece -> value]} {
          dict set values $edge $value
        } elseif {[regexp $lookup $piece -> index row]} {
          dict set values $edge [interpolate [split [string map {" " ""} $index] ,] [split [string map {" " ""} $row] ,] \
            [expr {$::load + $capacitance}]]
        }
      }
      dict set arcs $type $values
    }
    dict set model $name $arcs
  }
  return $model
}

# The pieces of a pin group, each from one timing group to the next.
proc timing_groups {body} {
  set pieces {}
  set position 0
  while {[set next [string first "timing()" $body [expr {$position + 1}]]] >= 0} {
    lappend pieces [string range $body $position [expr {$next - 1}]]
    set position $next
  }
  lappend pieces [string range $body $position end]
  return $pieces
}

proc interpolate {index values at} {
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    if {$at <= $x1 || $i == [llength $index] - 2} {
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
  error "no table to interpolate"
}

# BLOCK ARCS
# The arc of a port as the block times it, for one edge of the data at the port. Setup and
# hold are taken against the clock port's edge: setup is the period less the slack and the
# arrival at the port, hold the arrival at the port less the slack. Clock-to-output is the
# arrival at the port.
proc block_arc {port kind edge {side max}} {
  set port [get_ports $port]
  switch $kind {
    setup_rising {
      set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
    }
    hold_rising {
      set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
    }
    rising_edge {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
    }
  }
  if {$path_end eq ""} {
    error "no $kind path for [get_full_name $port], data $edge"
  }
  set start [ps [[[$path_end path] start_path] arrival]]
  set slack [ps [$path_end slack]]
  switch $kind {
    setup_rising {
      return [expr {[ps [[[$path_end target_clk_edge] clock] period]] - $slack - $start}]
    }
    hold_rising {
      return [expr {$start - $slack}]
    }
    rising_edge {
      return [ps [$path_end data_arrival_time]]
    }
  }
}

# The worst arc of a kind over a set of ports, by the model: {port edge value}.
proc worst_in_model {model patterns kind} {
  set worst {}
  dict for {name arcs} $model {
    if {![dict exists $arcs $kind]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    dict for {edge value} [dict get $arcs $kind] {
      if {$worst eq "" || $value > [lindex $worst 2]} {
        set worst [list $name $edge $value]
      }
    }
  }
  if {$worst eq ""} {
    error "the model has no $kind arc on $patterns"
  }
  return $worst
}

if {[catch {
  # DESIGN AT ONE CORNER
  # Only this corner's libraries are loaded, from the list that the flow gives for it.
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
  require_file $views/timing_model_func.sdc
  read_sdc $views/timing_model_func.sdc
  puts [format "NOTE %s corner, %s with %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner $database $spef [worst_slack -max] [worst_slack -min]]

  # INSERTION DELAY AND SKEW
  # With the constraints as signed off (5% OCV), over the register and SRAM clock pins.
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set kind [register_kind $inst]
    if {$kind ni {flop macro}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[[clock_pin $inst] getMTerm] getName]]
    foreach clock {clk axi_clk} {
      set arrival [latency $pin $clock]
      if {$arrival ne ""} {
        dict lappend arrivals $clock $arrival
      }
    }
  }
  foreach clock {clk axi_clk} {
    if {![dict exists $arrivals $clock]} {
      error "no register on $clock"
    }
    set values [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure insertion:$corner:$clock [format "%d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      [llength $values] $low $high $mean [expr {$high - $low}]]
  }

  # CLOCK CROSSING
  # Register to register between clk and axi_clk, as signed off. The least of these slacks
  # bounds the skew that the SoC may leave between the two clock pins.
  foreach {from to} {clk axi_clk axi_clk clk} {
    set slacks {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay $side] 0]
      if {$path_end eq ""} {
        error "no $side path from $from to $to registers"
      }
      lappend slacks [ps [$path_end slack]]
    }
    figure crossing:$corner:${from}_to_$to [format "setup slack %.1f ps, hold slack %.1f ps" {*}$slacks]
  }

  # PORT ARCS
  # The models hold no OCV and no clock uncertainty, so the block is timed here without
  # them as well, and the worst port of each kind again with them as signed off.
  set model [read_model $views/kerria_prc_$corner.lib]
  require_file $views/kerria_prc_${corner}_early.lib
  set early_model [read_model $views/kerria_prc_${corner}_early.lib]
  set rows {}
  foreach {label patterns kind} {
    "ingress setup" {in_*} setup_rising
    "ingress hold" {in_*} hold_rising
    "egress clock to output" {out_*} rising_edge
    "AXI setup" {s_axi_*} setup_rising
    "AXI hold" {s_axi_*} hold_rising
    "AXI clock to output" {s_axi_*} rising_edge
  } {
    lappend rows [list $label $kind {*}[worst_in_model $model $patterns $kind]]
  }
  set signed_off [dict create]
  foreach row $rows {
    lassign $row label kind port edge value
    dict set signed_off $label [block_arc $port $kind $edge]
  }
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach row $rows {
    lassign $row label kind port edge value
    set block_value [block_arc $port $kind $edge]
    set name [string map {" " _} $label]
    figure arc:$corner:$name [format \
      "%s data %s: model %.1f ps, block %.1f ps without OCV (difference %+.1f ps), %.1f ps with OCV and uncertainty" \
      $port $edge $value $block_value [expr {$value - $block_value}] [dict get $signed_off $label]]
    if {$kind eq "rising_edge"} {
      set earliest [block_arc $port $kind $edge min]
      set early_value [dict get $early_model $port rising_edge $edge]
      figure arc:$corner:${name}_earliest [format \
        "%s data %s: early model %.1f ps, block %.1f ps on its earliest path (difference %+.1f ps)" \
        $port $edge $early_value $earliest [expr {$early_value - $earliest}]]
    }
  }

  # EVERY PORT ARC
  # The SoC reads the early model for min analysis and the other for max, so the setup and
  # hold arcs of both must be no looser than the block's, the early clock-to-output no later
  # than the block's earliest path and the late one no earlier than its latest. The excess is
  # the amount by which an arc is looser, later or earlier.
  # The resets are left out. The block bounds them by a max delay and times them to no clock,
  # so it has no setup of its own to hold their model arcs to.
  set block_values [dict create]
  set worst [dict create]
  set resets {}
  foreach {which arcs_of} [list late $model early $early_model] {
    dict for {port arcs} $arcs_of {
      dict for {kind values} $arcs {
        if {$kind ni {setup_rising hold_rising rising_edge}} {
          continue
        }
        if {$port in {rst_n axi_rst_n}} {
          dict for {edge value} $values {
            lappend resets [format "%s %s %s %s %.1f ps" $which $port $kind $edge $value]
          }
          continue
        }
        dict for {edge value} $values {
          set side [expr {$kind eq "rising_edge" && $which eq "early" ? "min" : "max"}]
          set key [list $port $kind $edge $side]
          if {![dict exists $block_values $key]} {
            dict set block_values $key [block_arc $port $kind $edge $side]
          }
          set block_value [dict get $block_values $key]
          switch $kind {
            setup_rising {
              set name setup
              set excess [expr {$block_value - $value}]
            }
            hold_rising {
              set name hold
              set excess [expr {$block_value - $value}]
            }
            rising_edge {
              set name ${which}_clock_to_output
              set excess [expr {$which eq "early" ? $value - $block_value : $block_value - $value}]
            }
          }
          set count [expr {[dict exists $worst $name] ? [lindex [dict get $worst $name] 0] + 1 : 1}]
          if {$count == 1 || $excess > [lindex [dict get $worst $name] 1]} {
            dict set worst $name [list $count $excess $port $edge $which $value $block_value]
          } else {
            dict set worst $name [lreplace [dict get $worst $name] 0 0 $count]
          }
        }
      }
    }
  }
  puts "NOTE reset arcs not compared: [join $resets {, }]"
  foreach {name excess_word} {setup looser hold looser early_clock_to_output later late_clock_to_output earlier} {
    if {![dict exists $worst $name]} {
      check arc:$name 0 "the models hold no $name arc"
      continue
    }
    lassign [dict get $worst $name] count excess port edge which value block_value
    check arc:$name [expr {$excess <= $tolerance}] [format \
      "%d arcs, worst %s data %s in the %s model, %.1f ps against the block's %.1f ps, %s by %.1f ps, limit %.1f ps" \
      $count $port $edge $which $value $block_value $excess_word $excess $tolerance]
  }

  # CLOCK TREE ARCS
  foreach clock {clk axi_clk} {
    set arcs [dict get $model $clock]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![dict exists $arcs $kind]} {
        error "the model has no $kind on $clock"
      }
    }
    figure tree:$corner:$clock [format "model clock tree paths %.1f to %.1f ps (rise)" \
      [dict get $arcs min_clock_tree_path rise] [dict get $arcs max_clock_tree_path rise]]
  }
} message]} {
  check run 0 $message
}

finish
