source [file normalize [file dirname [info script]]/../../tools/top_layout.tcl]

# BOTH CORNERS
# From the clock tree on, one session holds SS for setup and FF for hold.
proc read_technology_corners {} {
  set platform $::env(PLATFORM_DIR)
  define_corners SS FF
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner {SS FF} {
    foreach lib [concat $::env(FLOW_LIBS_$corner) $::env(FLOW_MACRO_LIBS_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the grid on them.
proc set_grid_layer_values {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# The constraints are read again with the tree built, so that port delays count from the registers'
# mean clock arrival.
proc load_clocked_stage {name} {
  read_technology_corners
  read_db [stage_path $name.odb]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  set_grid_layer_values
}

# CLOCK REPORTS
# Arrival at each partition clock pin, with the partition's own insertion delay from its view,
# against the spine registers, at each corner.
proc report_clock_balance {file} {
  set channel [open $file w]
  foreach corner {SS FF} {
    puts $channel "corner $corner"
    foreach inst {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
      set pin [get_pins $inst/clk]
      set text [capture_report [list report_arrival -scene $corner -digits 1 $pin]]
      puts $channel "$inst/clk [string trim $text]"
    }
    puts $channel [capture_report [list report_clock_latency -clock clk -scenes $corner -include_internal_latency -digits 1]]
    puts $channel [capture_report [list report_clock_skew -clock clk -scenes $corner -include_internal_latency -digits 1]]
    puts $channel [capture_report [list report_clock_skew -hold -clock clk -scenes $corner -include_internal_latency -digits 1]]
  }
  close $channel
}

# Standard cells without taps and fillers.
proc logic_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# TIMING SUMMARY
# One line a corner and side, for the run records.
proc report_corners {name} {
  set file [stage_path $name.rpt]
  set channel [open $file w]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  puts $channel "die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
  puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
  puts $channel "standard_cell_area_um2 [format %.1f [logic_area]]"
  foreach corner {SS FF} {
    foreach {side label} {max setup min hold} {
      set scene [sta::find_scene $corner]
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $channel "$label $corner worst_ps [format %.1f $worst] total_ps [format %.1f $total]"
    }
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_path $name.paths.rpt]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> [stage_path $name.paths.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path $name.limits.rpt]
}

# PORT BUFFERS
# Setup repair takes out a port buffer that stands alone before asynchronous reset pins, as on rst_n,
# while sign-off wants a cell at each switching port. Each such input gets its buffer back by name.
proc buffer_bare_inputs {clocks} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clocks} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set plain [string map {[ _ ] _} $name]
      insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${plain}_buffer -net_name ${plain}_buffered
      puts "ports: $name buffered"
    }
  }
}

# HOLD REPAIR
# Hold repair also pads ends that already meet its margin. On the partitions' result and ready ports
# it added two to four buffers a port (up to 140 ps at SS) where hold was met by 12 ps or more, and
# on the lookup inputs up to two a pin (37 ps at SS), and the partitions' port budgets had to carry
# that delay. A chain of buffers between a port and a partition pin is therefore left out of the
# repair while its end, the output port or the partition pin, meets the margin.
proc port_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    lappend chain $net
    set next ""
    foreach iterm [$net getITerms] {
      if {$inward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      return {}
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $chain "[$inst getName]/[[$next getMTerm] getName]"]
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return {}
    }
    lappend chain $inst
    set net [[lindex [expr {$inward ? $outputs : $inputs}] 0] getNet]
  }
  return {}
}

proc repair_hold_sparing_port_chains {margin} {
  set spared {}
  set counts [dict create INPUT 0 OUTPUT 0]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set found [port_chain $bterm]
    if {$found eq ""} {
      continue
    }
    lassign $found chain partition_pin
    if {$direction eq "INPUT"} {
      set end [get_pins $partition_pin]
    } else {
      set end [get_ports [$bterm getName]]
    }
    set path [find_timing_paths -to $end -path_delay min]
    if {$path ne "" && [get_property $path slack] >= $margin} {
      foreach object $chain {
        if {![$object isDoNotTouch]} {
          lappend spared $object
        }
      }
      dict incr counts $direction
    }
  }
  foreach object $spared {
    $object setDoNotTouch 1
  }
  puts "hold repair: [dict get $counts OUTPUT] partition outputs and [dict get $counts INPUT] partition inputs left out"
  set padded [padded_partition_inputs $spared]
  repair_timing -hold -hold_margin $margin
  foreach object $spared {
    $object setDoNotTouch 0
  }
  keep_inputs_in_budget $padded $margin
}

# PARTITION INPUT BUDGETS
# A partition input's outside budget is used up when the top's setup slack at the pin falls to the
# partition's own slack from that input with its full budget, which the partition's final step lists.
# Hold repair pads such an input only within its budget: buffers that it added beyond it are taken
# out again, the last added first, and the pin is reported with what is left of budget and hold.
proc partition_input_slacks {} {
  set slacks {}
  set channel [open $::env(FLOW_PARTITION_SLACKS)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2 && ![string match #* $line]} {
      dict set slacks [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  if {[dict size $slacks] == 0} {
    error "no partition input slacks in $::env(FLOW_PARTITION_SLACKS)"
  }
  return $slacks
}

proc pin_slack {pin side scene} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Inputs whose chain the repair may pad, with the cells the chain holds before it.
proc padded_partition_inputs {spared} {
  set padded {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set found [port_chain $bterm]
    if {$found eq ""} {
      continue
    }
    lassign $found chain pin
    if {[lindex $chain 0] in $spared} {
      continue
    }
    dict set padded [$bterm getName] [list $pin [lmap object $chain {expr {[string match *dbInst* $object] ? [$object getName] : [continue]}}]]
  }
  return $padded
}

proc keep_inputs_in_budget {padded margin} {
  if {[dict size $padded] == 0} {
    return
  }
  set slacks [partition_input_slacks]
  dict for {port entry} $padded {
    lassign $entry pin before
    set partition_port [lindex [split $pin /] end]
    if {![dict exists $slacks $partition_port]} {
      error "hold repair: no budget slack for $partition_port"
    }
    set floor [dict get $slacks $partition_port]
    set found [port_chain [[ord::get_db_block] findBTerm $port]]
    set added {}
    foreach object [lindex $found 0] {
      if {[string match *dbInst* $object] && [$object getName] ni $before} {
        lappend added $object
      }
    }
    set removed 0
    while {[llength $added] && [pin_slack $pin max SS] < $floor} {
      remove_buffers [get_cells [[lindex $added end] getName]]
      set added [lrange $added 0 end-1]
      incr removed
    }
    set room [expr {[pin_slack $pin max SS] - $floor}]
    set hold [pin_slack $pin min FF]
    puts [format "hold repair: %s: %d buffers added, %d taken out, %.1f ps of budget left, hold %.1f ps (margin %.1f)" \
      $pin [expr {[llength $added]}] $removed $room $hold $margin]
  }
}
