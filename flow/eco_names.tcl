# ROUTED DATABASE ECO
# Port buffers that the scan stitch of run 4 named after their port (scan_in[3]_buffer) carry
# a bus index inside the name, and extraction then loses the parasitics of their pins. The
# instances and their nets are renamed (scan_in_3_buffer). Names only change, so no wire moves.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffer)$} [$inst getName] -> port bit suffix]} {
    $inst rename ${port}_${bit}${suffix}
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^(scan_(?:in|out))\[([0-9]+)\](_buffered)$} [$net getName] -> port bit suffix]} {
    $net rename ${port}_${bit}${suffix}
    incr renamed
  }
}
utl::info FLW 930 "$renamed port buffers and nets renamed."
write_db $::env(RESULTS_DIR)/5_route.odb
