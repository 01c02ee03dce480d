# SCAN RULES
# Every DFFHQN register becomes the SDFH of the same drive and threshold, except the stages
# of the reset synchronizers, which stay out of the chains.
proc scan_excluded {inst} {
  return [string match *reset_sync/* [$inst getName]]
}

# The master that an instance will have once scan is inserted.
proc scan_twin {inst} {
  set master [$inst getMaster]
  if {[scan_excluded $inst] || ![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    return $master
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "No scan twin for [$master getName]."
  }
  return $twin
}

# Returns the clock port that reaches a clock pin through buffers, inverters and clock
# gates, and whether a clock gate lies on the way: {port gated}.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
