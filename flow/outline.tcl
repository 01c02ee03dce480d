# Derives the frozen outline from the floorplan database of the RTL freeze, after the
# floorplan stage's own repair and the scan swap, so that the floorplan starts at 54%.
# Prints the KERRIA_CORE_SIZE line for flow/floorplan.mk.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/kerria_prc"}]
set database $build/results/asap7/kerria_prc/base/2_1_floorplan.odb
if {![file exists $database]} {
  error "missing $database"
}
read_db $database
set block [ord::get_db_block]

# SETTINGS
set settings [dict create]
set handle [open flow/floorplan.mk]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
set utilization [expr {[dict get $settings KERRIA_UTILIZATION] / 100.0}]
set aspect [dict get $settings KERRIA_ASPECT]

# AREA
# Cells and macros as the floorplan holds them, tap cells aside.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# OUTLINE
# A 3:2 core at 54%, its height rounded to whole rows and its width to whole sites.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {$area / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]

puts [format "NOTE %s: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $database $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
puts [format "export KERRIA_CORE_SIZE = %.3f %.3f" $core_width $core_height]
