source $::env(KERRIA_FLOW)/plan.tcl

# SRAM PLACEMENT
set plan [macro_plan]
dict for {name place} $plan {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# KEEP-OUTS
# A gap between 1 and 25 um wide between an SRAM and the core edge or another SRAM gets a
# soft blockage, so that global placement leaves it to routing, clock buffers and repair.
# Partial blockages are not used, because detailed placement takes them as hard and then
# finds the end caps and taps inside them out of their rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Each gap is {left bottom right top across}, across being its width from one face to the
# other. A gap that another SRAM cuts is no channel.
set gaps {}
foreach box $boxes {
  lassign $box left bottom right top
  lappend gaps [list $left $y0 $right $bottom [expr {$bottom - $y0}]]
  lappend gaps [list $left $top $right $y1 [expr {$y1 - $top}]]
  lappend gaps [list $x0 $bottom $left $top [expr {$left - $x0}]]
  lappend gaps [list $right $bottom $x1 $top [expr {$x1 - $right}]]
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    lappend gaps [list $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}] \
      [expr {$other_left - $right}]]
    lappend gaps [list [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom \
      [expr {$other_bottom - $top}]]
  }
}
foreach gap $gaps {
  lassign $gap left bottom right top across
  if {$across < 1.0 || $across >= 25.0 || $right <= $left || $top <= $bottom} {
    continue
  }
  set cut 0
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$box_left < $right && $left < $box_right && $box_bottom < $top && $bottom < $box_top} {
      set cut 1
    }
  }
  if {!$cut} {
    create_blockage -region [list $left $bottom $right $top] -soft
  }
}
