source $::env(KERRIA_FLOW)/scan_rules.tcl

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins, which the clock ports drive directly, are taken off here and
# hung on the register tree afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lassign [clock_port $pin] port gated
    if {$port ne "" && !$gated} {
      dict set ::sram_clocks [$inst getName] $port
      $pin disconnect
    }
  }
}

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers. The tree's
# trunk runs on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5
