source [file dirname [info script]]/layout_common.tcl
read_pending views_read
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set read_dir [expr {[info exists ::env(READ_DIR)] ? $::env(READ_DIR) : "$build/views_read"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# EXPECTED DESIGN
# Edge and layer of each signal pin, as flow/pins.tcl places them.
proc expected_place {name} {
  if {[string match in_* $name]} {
    return {west M6}
  }
  if {[string match out_* $name]} {
    return {east M4}
  }
  return {south M5}
}

# Ports that no logic reads or drives: the AXI protection bits and the two low address bits
# are unread, and bit 0 of both responses is tied, so no path starts or ends there.
set untimed {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] s_axi_awprot[0]
  s_axi_awprot[1] s_axi_awprot[2] s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2]
  s_axi_bresp[0] s_axi_rresp[0]}

# Clock and max budget in ps of each port in the mode, from the interface specification.
# Every minimum is 0. Chain 31 holds the axi_clk registers.
proc expected_budget {mode name} {
  if {$mode eq "shift"} {
    set core 4000.0
    set egress 4000.0
    set axi 4000.0
    set core_test 4000.0
    set axi_test 4000.0
  } else {
    set core 376.0
    set egress 470.0
    set axi 1035.0
    set core_test [expr {0.4 * 941}]
    set axi_test [expr {0.4 * 1882}]
  }
  switch -glob -- $name {
    scan_in\\[31\\] - scan_out\\[31\\] { return [list axi_clk $axi_test] }
    scan_in* - scan_out* { return [list clk $core_test] }
    s_axi_* { return [list axi_clk $axi] }
    in_* { return [list clk $core] }
    out_* { return [list clk $egress] }
  }
  error "no budget for $name"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

proc listing {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 4 ? ", ..." : ""}]
  return ": [join [lrange $items 0 3] {, }]$more"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Signal ports of a Liberty cell, bus members one by one, as {name direction}, and its
# supply pins.
proc liberty_ports {cell} {
  set signals [dict create]
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set signals [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set signals [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  return [list $signals [lsort $supplies]]
}

proc compare_ports {expected found} {
  set differ {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend differ "$name [dict get $found $name], not $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend differ "$name extra"
    }
  }
  return $differ
}

if {[catch {
  file mkdir $read_dir
  foreach variable {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  read_lef $::env(TECH_LEF)

  # The outline is the frozen core of flow/floorplan.mk with its margin on every side.
  set handle [open flow/floorplan.mk]
  set settings [read $handle]
  close $handle
  if {![regexp {KERRIA_CORE_SIZE = ([0-9.]+) ([0-9.]+)} $settings -> core_width core_height]
      || ![regexp {KERRIA_CORE_MARGIN = ([0-9.]+)} $settings -> margin]} {
    error "no core size or margin in flow/floorplan.mk"
  }
  set width [expr {$core_width + 2 * $margin}]
  set height [expr {$core_height + 2 * $margin}]
  set lef_ports [dict create]

  if {$mode eq "func"} {
    # ABSTRACT
    require_file $views/kerria_prc.lef
    read_lef $views/kerria_prc.lef
    set master [[ord::get_db] findMaster kerria_prc]
    check lef:cell [expr {$master ne "NULL"}] "kerria_prc in $views/kerria_prc.lef"
    if {$master eq "NULL"} {
      error "the abstract holds no kerria_prc"
    }
    set lef_width [microns [$master getWidth]]
    set lef_height [microns [$master getHeight]]
    check lef:outline [expr {[$master getType] eq "BLOCK" && [same $lef_width $width] && [same $lef_height $height]}] \
      "class [$master getType], $lef_width x $lef_height um against $width x $height um"

    # Pins: each signal pin on its edge and layer, VDD and VSS on M9 only.
    set misplaced {}
    set power {}
    set pin_lines {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [[$box getTechLayer] getName] [box_microns $box]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set power $name [list [$mterm getSigType] [lsort -unique [dict keys $boxes]] [expr {[llength $boxes] / 2}]]
        foreach {layer box} $boxes {
          lappend pin_lines "supply $name $layer $box"
        }
        continue
      }
      dict set lef_ports $name [string tolower [$mterm getIoType]]
      lassign [expected_place $name] edge layer
      foreach {shape_layer box} $boxes {
        lassign $box x0 y0 x1 y1
        set touches [dict create west [same $x0 0] east [same $x1 $lef_width] south [same $y0 0] north [same $y1 $lef_height]]
        if {$shape_layer ne $layer || ![dict get $touches $edge]} {
          lappend misplaced "$name on $shape_layer at $box, not $edge on $layer"
        }
        lappend pin_lines "signal $name $shape_layer $box"
      }
      if {[llength $boxes] == 0} {
        lappend misplaced "$name has no shape"
      }
    }
    check lef:pins [expr {[dict size $lef_ports] > 0 && [llength $misplaced] == 0}] \
      "[dict size $lef_ports] signal pins, [llength $misplaced] off their edge or layer[listing $misplaced]"
    set power_ok [expr {[dict size $power] == 2}]
    foreach {name type} {VDD POWER VSS GROUND} {
      if {![dict exists $power $name]} {
        set power_ok 0
        continue
      }
      lassign [dict get $power $name] found layers count
      if {$found ne $type || $layers ne "M9" || $count == 0} {
        set power_ok 0
      }
    }
    check lef:power $power_ok "supply pins [dict keys $power]: $power"

    # Obstructions: M1 to M7 over the outline, M8 and M9 on the power straps only.
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [box_microns $box]
    }
    set faults {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set whole 0
      if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
          lassign $box x0 y0 x1 y1
          if {[same $x0 0] && [same $y0 0] && [same $x1 $lef_width] && [same $y1 $lef_height]} {
            set whole 1
          }
        }
      }
      if {!$whole} {
        lappend faults "$layer not over the outline"
      }
    }
    foreach layer {M8 M9} {
      if {![dict exists $obstructions $layer]} {
        lappend faults "$layer has none"
        continue
      }
      set area 0.0
      foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        lappend pin_lines "obstruction $layer $box"
      }
      set share [expr {100 * $area / ($lef_width * $lef_height)}]
      puts [format "NOTE %s obstructions: %d shapes, %.1f%% of the outline" $layer [llength [dict get $obstructions $layer]] $share]
      if {$share > 50} {
        lappend faults [format "%s covers %.1f%% of the outline, more than the straps" $layer $share]
      }
    }
    set others [lsearch -all -inline -not -regexp [dict keys $obstructions] {^M[1-9]$}]
    if {[llength $others]} {
      lappend faults "obstructions on [join $others {, }]"
    }
    check lef:obstructions [expr {[llength $faults] == 0}] "layers [dict keys $obstructions][listing $faults]"

    # The GDS reading takes the outline, pins and obstructions from here.
    set handle [open $read_dir/abstract.txt w]
    puts $handle "outline $width $height"
    puts $handle [join $pin_lines "\n"]
    close $handle

    # TIMING MODELS
    foreach model {slow slow_early fast fast_early} {
      require_file $views/kerria_prc_$model.lib
      read_liberty $views/kerria_prc_$model.lib
      set cell [get_lib_cells -quiet kerria_prc_$model/kerria_prc]
      check liberty:$model:cell [expr {$cell ne ""}] "kerria_prc in library kerria_prc_$model"
      if {$cell eq ""} {
        continue
      }
      lassign [liberty_ports $cell] signals supplies
      set differ [compare_ports $lef_ports $signals]
      check liberty:$model:ports [expr {[llength $differ] == 0}] \
        "[dict size $signals] signal ports, [llength $differ] differ from the abstract[listing $differ]"
      check liberty:$model:supplies [expr {$supplies eq {VDD VSS}}] "supply pins {$supplies}"
      set area [get_property $cell area]
      check liberty:$model:area [expr {abs($area - $width * $height) < 0.01}] \
        [format "area %.3f um2 against the outline's %.3f um2" $area [expr {$width * $height}]]
    }
  }

  # NETLIST
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
  require_file $views/kerria_prc.v
  read_verilog $views/kerria_prc.v
  link_design kerria_prc
  set block [ord::get_db_block]
  set unlinked {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $inst]
    }
  }
  check netlist:cells [expr {[llength $unlinked] == 0 && [llength [$block getInsts]] > 0}] \
    "[llength [$block getInsts]] instances, [llength $unlinked] without a cell model[listing $unlinked]"
  set netlist_ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  if {$mode eq "func"} {
    set differ [compare_ports $lef_ports $netlist_ports]
    check netlist:ports [expr {[llength $differ] == 0}] \
      "[dict size $netlist_ports] ports, [llength $differ] differ from the abstract[listing $differ]"

    # PARASITICS
    # A driver without parasitics is a fault unless its net has no load: the unread AXI
    # inputs and the tree's dummy loads.
    require_file $views/kerria_prc.spef
    read_spef $views/kerria_prc.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
      error "report_parasitic_annotation gave no count: $report"
    }
    set loaded {}
    foreach line [lrange [split $report "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
      } else {
        error "unannotated driver $name not found"
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $name
      }
    }
    set connected 0
    foreach net [$block getNets] {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![$net isSpecial]} {
        incr connected
      }
    }
    set annotated [expr {$connected - [llength $loaded]}]
    check spef:nets [expr {$annotated > 0 && [llength $loaded] == 0}] \
      "$annotated of $connected connected nets annotated, $unannotated drivers without parasitics, [llength $loaded] of them with loads[listing $loaded]"
  }

  # CONSTRAINTS
  set sdc $views/kerria_prc_$mode.sdc
  require_file $sdc
  read_sdc $sdc

  # Both clocks on their own ports, rising together at 0. In func axi_clk has twice the
  # period of clk, as the divided clock of the same source.
  set found {}
  foreach clock [all_clocks] {
    lappend found [list [get_name $clock] [get_full_name [$clock sources]] \
      [format %.1f [ps [$clock period]]] [lmap edge [$clock waveform] {format %.1f [ps $edge]}] [$clock is_propagated]]
  }
  set expected [expr {$mode eq "func"
    ? {{clk clk 941.0 {0.0 470.5} 1} {axi_clk axi_clk 1882.0 {0.0 941.0} 1}}
    : {{clk clk 10000.0 {0.0 5000.0} 1} {axi_clk axi_clk 10000.0 {0.0 5000.0} 1}}}]
  check sdc:$mode:clocks [expr {[lsort $found] eq [lsort $expected]}] "clocks $found"

  # MODE PINS AND RESETS
  set case_value [expr {$mode eq "func" ? 0 : 1}]
  set held {}
  foreach name {scan_en scan_mode} {
    lappend held "$name [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]"
  }
  check sdc:$mode:mode_pins [expr {$held eq "{scan_en $case_value} {scan_mode $case_value}"}] "case analysis $held"
  set reset_budget [expr {$mode eq "func" ? 470.0 : 4000.0}]
  set resets {}
  foreach name {rst_n axi_rst_n} {
    set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} {
      lappend resets "$name without a max delay"
      continue
    }
    set limit [expr {[ps [$path_end data_required_time]] + [ps [$path_end margin]]}]
    if {abs($limit - $reset_budget) > 0.05} {
      lappend resets [format "%s at %.2f ps" $name $limit]
    }
  }
  check sdc:$mode:resets [expr {[llength $resets] == 0}] "max delay $reset_budget ps from both resets[listing $resets]"

  # Under scan_en = 1 OpenSTA clocks no register behind a clock gate, so the scan inputs and
  # functional paths of those registers are unconstrained in shift. The count is reported,
  # and the port delays are then measured with scan_en at 0, which leaves them unchanged.
  if {$mode eq "shift"} {
    set unclocked 0
    set scan_inputs [get_pins -quiet */SI]
    foreach pin $scan_inputs {
      if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        incr unclocked
      }
    }
    set scan_inputs [llength $scan_inputs]
    puts "NOTE shift: $unclocked of $scan_inputs scan inputs (SI) of registers have no capture clock under scan_en = 1"
    set_case_analysis 0 [get_ports scan_en]
  }

  # The clocks are timed together, not set apart by groups or false paths.
  set crossing 0
  foreach {from to} {clk axi_clk axi_clk clk} {
    if {[llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to]]]} {
      incr crossing
    }
  }
  check sdc:$mode:crossing [expr {$crossing == 2}] "$crossing of 2 directions between clk and axi_clk timed"

  # Port budgets. An output delay is the path's margin. An input delay is the arrival at the
  # port less the latency of its reference register, which is the capture clock delay of an
  # output path of the same clock and side.
  set reference [dict create]
  foreach clock {clk axi_clk} {
    foreach side {max min} {
      set port [expr {$clock eq "clk" ? "out_valid" : "s_axi_rvalid"}]
      set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$path_end eq ""} {
        error "no $side path to $port"
      }
      dict set reference $clock $side [ps [$path_end target_clk_delay]]
    }
  }
  set wrong {}
  set checked 0
  set skipped {}
  foreach name [lsort -dictionary [dict keys $netlist_ports]] {
    if {$name in {clk axi_clk rst_n axi_rst_n scan_en scan_mode}} {
      continue
    }
    set port [get_ports $name]
    set direction [dict get $netlist_ports $name]
    lassign [expected_budget $mode $name] clock budget
    foreach side {max min} {
      set want [expr {$side eq "max" ? $budget : 0.0}]
      if {$direction eq "input"} {
        set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
      } else {
        set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      }
      if {$path_end eq ""} {
        lappend skipped $name
        continue
      }
      if {$direction eq "input"} {
        set start [[$path_end path] start_path]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$start tag] -> clock_found]} {
          error "no launch clock in the path tag [$start tag]"
        }
        set delay [expr {[ps [$start arrival]] - [dict get $reference $clock_found $side]}]
      } else {
        set clock_found [sta::get_name [[$path_end target_clk_edge] clock]]
        set delay [expr {$side eq "max" ? [ps [$path_end margin]] : -[ps [$path_end margin]]}]
      }
      incr checked
      if {$clock_found ne $clock || abs($delay - $want) > 0.05} {
        lappend wrong [format "%s %s %.2f ps on %s, not %.2f ps on %s" $name $side $delay $clock_found $want $clock]
      }
    }
  }
  set skipped [lsort -unique $skipped]
  set unexpected [lmap name $skipped {expr {$name in $untimed ? [continue] : $name}}]
  check sdc:$mode:budgets [expr {$checked > 0 && [llength $wrong] == 0 && [llength $unexpected] == 0}] \
    "$checked port delays as specified, [llength $wrong] differ[listing $wrong], [llength $skipped] untimed ([llength $unexpected] unexpected[listing $unexpected])"
} message]} {
  check run 0 $message
}

finish
