source $::env(KERRIA_FLOW)/scan_rules.tcl

# FROZEN OUTLINE
# From the RTL freeze on, floorplan.mk gives the core and die, derived by flow/outline.tcl.
if {[info exists ::env(KERRIA_CORE_SIZE)]} {
  lassign $::env(KERRIA_CORE_SIZE) core_width core_height
  set margin $::env(KERRIA_CORE_MARGIN)
  set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  utl::info FLW 903 "Frozen outline: core $core_width x $core_height um"
  return
}

# SYNTHESIZED AREA
# Registers count at the area of their scan twin, which replaces them after this step.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin $inst]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is a 3:2 rectangle whose utilization by cells and macros is 54%. Its sides are
# rounded up to whole sites and rows, and the die adds the same margin on every side.
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set site $candidate
    }
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set utilization [expr {$::env(KERRIA_UTILIZATION) / 100.0}]
set aspect $::env(KERRIA_ASPECT)
set margin $::env(KERRIA_CORE_MARGIN)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
