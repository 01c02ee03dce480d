# Writes one line per placed instance (unit, x0, y0, x1, y1 in um) for scripts/layout_image.py.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set name [$inst getName]
    set unit [lindex [split $name "/."] 0]
    if {![string match u_* $unit] && ![string match g_lane* $unit]} {
      set unit other
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
