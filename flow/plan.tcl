# MACRO PLAN
# Place and orientation of each SRAM, from the core box: a dict of instance name to
# {x y orientation}, in microns at the lower left corner. The SRAM pins lie on the west
# edge in R0, so MY turns them east. A macro flush with the north or south edge sits on
# the M4 track pitch inside the core, because place_macro moves its pins onto the tracks.
#   west column, flush west and north: weighted RAM 0, channel RAM, weighted RAM 1, pins east,
#   with a narrow seam between each two
#   north edge, centre-east: dual RAM, pins west
#   east column, flush east: outgoing RAM at the north, working RAM at the south, pins west
proc macro_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]

  set roles {
    weighted0 fakeram7_128x64 *u_weighted_ram0/*
    channel   fakeram_256x128 *u_channel_ram/*
    weighted1 fakeram7_128x64 *u_weighted_ram1/*
    dual      fakeram_256x128 *u_dual_ram/*
    out       fakeram7_64x256 *u_out_ram/*
    work      fakeram7_64x256 *u_work_ram/*
  }
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set matched 0
    foreach {role cell pattern} $roles {
      if {[$master getName] eq $cell && [string match $pattern [$inst getName]]} {
        dict set found $role [list [$inst getName] [ord::dbu_to_microns [$master getWidth]] \
          [ord::dbu_to_microns [$master getHeight]]]
        set matched 1
      }
    }
    if {!$matched} {
      utl::error FLW 905 "Macro [$inst getName] ([$master getName]) has no place in the plan."
    }
  }
  foreach {role cell pattern} $roles {
    if {![dict exists $found $role]} {
      utl::error FLW 906 "No $cell matches $pattern."
    }
  }

  set pitch [ord::dbu_to_microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]
  set north [expr {floor($y1 / $pitch + 1e-6) * $pitch}]
  set south [expr {ceil($y0 / $pitch - 1e-6) * $pitch}]

  # Stacked SRAMs stand ten M4 pitches apart. Abutted, a pin at the foot of the upper macro
  # had its wire within M4 spacing of the lower macro's outline (run 6, two markers).
  set seam [expr {10 * $pitch}]
  set plan {}
  set top [expr {$north + $seam}]
  foreach role {weighted0 channel weighted1} {
    lassign [dict get $found $role] name width height
    set top [expr {$top - $seam - $height}]
    dict set plan $name [list $x0 $top MY]
  }
  if {$top < $y0} {
    utl::error FLW 907 "The west SRAM column is [expr {$north - $top}] um tall, more than the core."
  }

  # The dual RAM is centred at 60% of the core width, on a site boundary.
  lassign [dict get $found dual] name width height
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set dual_x [expr {$x0 + round((0.6 * ($x1 - $x0) - $width / 2) / $site_width) * $site_width}]
  dict set plan $name [list $dual_x [expr {$north - $height}] R0]

  lassign [dict get $found out] name width height
  dict set plan $name [list [expr {$x1 - $width}] [expr {$north - $height}] R0]
  set out_bottom [expr {$north - $height}]
  lassign [dict get $found work] name width height
  dict set plan $name [list [expr {$x1 - $width}] $south R0]
  if {$south + $height > $out_bottom} {
    utl::error FLW 908 "The east SRAM column does not fit in the core."
  }
  return $plan
}
