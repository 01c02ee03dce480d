# PLACEMENT GATE
# The place stage fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply pin.
set block [ord::get_db_block]
set failures {}

# Cells that repair added have no supply until the global connection rules are applied
# again. A supply pin that no rule reaches stays open and fails below.
global_connect

utl::teeStringBegin
source $::env(KERRIA_SDC)
check_setup -verbose
set report [utl::teeStringEnd]
foreach line [split $report "\n"] {
  if {[regexp {not found|unconstrained|no clock|unclocked|Warning} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: [$inst getName] is not fixed inside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "macro: [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro: [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts $failure
}
if {[llength $failures]} {
  utl::error FLW 914 "[llength $failures] placement gate failures."
}
utl::info FLW 915 "Placement gate passed."
