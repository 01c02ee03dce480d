# LOAD OF THE CONSTRAINTS
set handle [open $views/timing_model_func.sdc]
set constraints [read $handle]
close $handle
if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]} $constraints -> load]} {
  error "no set_load on all outputs in $views/timing_model_func.sdc"
}

# EARLIEST ARRIVALS
# The block is timed without OCV, as the written model is. Each arrival is kept with the clock
# that launched it. The path iterator reads the arrivals as they stand, so the search is
# brought up to date first.
unset_timing_derate
worst_slack -min
set earliest [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock] || $clock ni {clk axi_clk}} {
        continue
      }
      set key [list [get_full_name $port] $clock $edge]
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} {
        dict set earliest $key $arrival
      }
    }
    $paths finish
  }
}

# EARLY TABLES
# A table is read linearly between its two nearest points and beyond its ends.
proc interpolate {index values at} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# A timing tool reads a table at the pin's capacitance plus its own load, so each table is
# moved by a constant that puts it on the earliest arrival at the pin's capacitance plus the
# constraints' load. The slope over the load stays the driver's, as written.
set early {}
set position 0
set moved 0
foreach group [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $model] {
  set start [lindex $group 0]
  set end [string first "\n    \}" $model $start]
  set body [string range $model $start $end]
  if {![regexp {timing_type : rising_edge;} $body]} {
    continue
  }
  regexp {pin\("([^"]+)"\)} $body -> name
  if {![regexp {related_pin : "(\w+)";} $body -> clock] || ![regexp {capacitance : ([0-9.]+);} $body -> capacitance]} {
    error "pin $name of the $view timing model has no related pin or capacitance"
  }
  set at [expr {$capacitance + $load}]
  foreach {table edge} {cell_rise rise cell_fall fall} {
    set pattern [format {(%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)} $table]
    if {![regexp -indices $pattern $body -> head index values]} {
      error "pin $name of the $view timing model has no $table table"
    }
    set key [list $name $clock $edge]
    if {![dict exists $earliest $key]} {
      error "no earliest $edge arrival at $name from $clock"
    }
    set index [split [string map {" " ""} [string range $body {*}$index]] ,]
    set row [split [string range $body {*}$values] ,]
    set shift [expr {[dict get $earliest $key] - [interpolate $index $row $at]}]
    set row [lmap value $row {format %.5f [expr {$value + $shift}]}]
    set body [string replace $body {*}$values [join $row ,]]
  }
  append early [string range $model $position [expr {$start - 1}]] $body
  set position [expr {$end + 1}]
  incr moved
}
append early [string range $model $position end]
if {$moved == 0} {
  error "the $view timing model has no clock-to-output arc"
}
if {[regsub "library \\(kerria_prc_$view\\)" $early "library (kerria_prc_${view}_early)" early] != 1} {
  error "the $view timing model has no library kerria_prc_$view"
}
set output [open $views/kerria_prc_${view}_early.lib w]
puts -nonewline $output $early
close $output
puts "NOTE $moved clock-to-output arcs moved to the earliest arrival in kerria_prc_${view}_early.lib"
