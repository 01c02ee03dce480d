source $::env(KERRIA_FLOW)/scan_rules.tcl

# SCAN FLOPS
# Each register is rebuilt on its scan twin under the same name, with D, CLK and QN on their
# nets and SE on scan_en. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin eq $master} {
    if {[string match DFF* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]} {
      if {![scan_excluded $inst]} {
        utl::error FLW 903 "[$inst getName] ([$master getName]) has no scan twin."
      }
      incr kept
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 904 "Scan: $replaced registers replaced by scan flops, $kept synchronizer stages kept."
