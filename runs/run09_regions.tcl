# PLACEMENT REGIONS
# The lanes and the inversion unit are fenced to the places that the specification's
# floorplan gives them: one horizontal stripe a lane just east of the west SRAM column, with
# the operand registers at its west end, and the inversion unit east of the lanes below the
# dual RAM. Every other cell is placed outside the fences.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# The west column's east face and the dual RAM's west face bound the fences.
set column_east $x0
set dual_west ""
set dual_south ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_channel_ram/* [$inst getName]]} {
    set column_east [expr {[$box xMax] / double($dbu)}]
  } elseif {[string match *u_dual_ram/* [$inst getName]]} {
    set dual_west [expr {[$box xMin] / double($dbu)}]
    set dual_south [expr {[$box yMin] / double($dbu)}]
  }
}
if {$dual_west eq ""} {
  utl::error FLW 950 "No dual RAM found for the placement regions."
}

# Lane stripes are 30 um tall from 10 um above the core's foot, and reach 90 um east of a
# 4 um channel beside the column. The inversion unit takes the width from there to 50 um
# past the dual RAM's west face, and the height up to its foot.
set lane_west [expr {$column_east + 4.0}]
set lane_east [expr {$lane_west + 90.0}]
set lane_height 30.0
set lane_foot [expr {$y0 + 10.0}]
set inversion_east [expr {$dual_west + 50.0}]

proc fence {name left bottom right top pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [microns $left] [microns $bottom] [microns $right] [microns $top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getType] eq "CORE"} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "No cell matches $pattern for region $name."
  }
  utl::info FLW 952 [format "Region %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)." \
    $name $count [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bottom [expr {$lane_foot + $lane * $lane_height}]
  fence lane$lane $lane_west $bottom $lane_east [expr {$bottom + $lane_height}] "^g_lane\\\\?\\\[$lane\\\\?\\\]"
}
fence inversion $lane_east $y0 $inversion_east $dual_south {^u_inversion/}
