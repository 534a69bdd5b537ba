# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, with both loaded in one session. The
# SRAMs have a typical view only, which serves both corners.
proc read_corners {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(FLOW_LIBS_$corner) $::env(FLOW_MACRO_LIBS_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage behind the clock tree: the port budgets count from the mean arrival of the built tree, so the
# constraints are read once the clocks are propagated and the wires estimated.
proc load_built_stage {name corners} {
  read_corners $corners
  read_db [stage_path $name.odb]
  set_wire_values
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers
# around them. They are taken off the clock before the tree and hung on it after: each SRAM gets a buffer
# of its own, fed from the net that lies the given number of levels above the nearest register leaf
# and placed beside that level's buffer. The long pin wire then loads no register leaf, and the SRAM is
# clocked a little ahead of its registers, which pays towards the 50 ps hold of its inputs.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc attach_sram_clocks {detached buffer_master levels} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves [clock_leaf_nets [lindex $detached 0 1]]
  foreach pair $detached {
    lassign $pair iterm root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $leaves {
      lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set driver [net_driver $feed]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set leaf_buffer [$driver getInst]
      set feed [[$leaf_buffer findITerm A] getNet]
    }
    set name "clkbuf_sram_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName] on $name beside [$leaf_buffer getName]"
  }
  global_connect
}

# Nets of the tree below the root that reach register clock pins through buffers alone, so that no
# SRAM ends up behind a clock gate.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$master getName]
      if {[string match BUF* $name]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            lappend pending [$candidate getNet]
          }
        }
      } elseif {![string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_register 1
      }
    }
    if {$has_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# PORT REGISTERS
# Registers on port paths must stay within the sign-off window of the mean clock arrival, since the
# port budgets count from that mean.
proc report_port_registers {file window} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk scan_en}} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      dict set registers [get_full_name $cell] 1
    }
  }
  set channel [open $file w]
  set worst 0.0
  set outside 0
  dict for {corner pins} [clock_sink_arrivals clk] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $registers $cell]} {
        continue
      }
      set off [expr {$time - $mean}]
      set worst [expr {max($worst, abs($off))}]
      if {abs($off) > $window} {
        incr outside
        puts $channel "[format %8.1f $off] $corner $cell"
      }
    }
  }
  set summary "port registers [dict size $registers], worst offset from the mean [format %.1f $worst], outside $window: $outside"
  puts $channel $summary
  close $channel
  puts "clock: $summary"
  return $outside
}

# {corner {register clock pin latency}}, from the helper that the constraints source.
proc clock_sink_arrivals {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found $corner $pin [sta::time_sta_ui $time]
    }
  }
  return $found
}

# PORT BUFFERS
# Sign-off wants a buffer or an inverter between every port and the logic behind it. Repairs give
# most ports one; the ports left on logic or on a register get a buffer that the repairs keep.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # An input is judged by its loads, an output by its driver.
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

proc buffer_ports {names buffer_master} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [$net getName] \
      -buffer_name ${stem}_port_buffer -net_name ${stem}_port_net]
    set_dont_touch $buffer
  }
  puts "ports: [llength $names] buffered: [join $names {, }]"
}

# PINS AND STRAPS
# The pins are placed before the grid, whose straps run to the die edge, so a pin can land on a
# strap of its own layer. Each such pin moves along its edge to the nearest track that keeps the
# clearance from every strap and the gap to the other pins.
proc move_pins_off_straps {layer_name clearance gap pitch offset} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set to_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clearance [expr {round($clearance * $to_dbu)}]
  set gap [expr {round($gap * $to_dbu)}]
  set pitch [expr {round($pitch * $to_dbu)}]
  set offset [expr {round($offset * $to_dbu)}]
  set die [$block getDieArea]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set moved {}
  foreach pin $pins {
    lassign $pin bterm bpin x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    set center [expr {($x1 + $x2) / 2}]
    if {[track_is_clear $center $half $clearance $straps]} {
      continue
    }
    set others [lmap other $pins {
      expr {[lindex $other 0] eq $bterm || [lindex $other 3] != $y1 ? [continue] : ([lindex $other 2] + [lindex $other 4]) / 2}
    }]
    set found ""
    for {set step 1} {$step < 200 && $found eq ""} {incr step} {
      foreach candidate [list [expr {$center + $step * $pitch}] [expr {$center - $step * $pitch}]] {
        if {($candidate - $offset) % $pitch != 0 || $candidate - $half < [$die xMin] || $candidate + $half > [$die xMax]} {
          continue
        }
        if {![track_is_clear $candidate $half $clearance $straps]} {
          continue
        }
        if {[llength [lmap other $others {expr {abs($other - $candidate) < $gap ? 1 : [continue]}}]] > 0} {
          continue
        }
        set found $candidate
        break
      }
    }
    if {$found eq ""} {
      error "no free track near [$bterm getName] on $layer_name"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$found - $half}] $y1 [expr {$found + $half}] $y2
    $bpin setPlacementStatus $status
    lset pins [lsearch -exact -index 0 $pins $bterm] 2 [expr {$found - $half}]
    lset pins [lsearch -exact -index 0 $pins $bterm] 4 [expr {$found + $half}]
    lappend moved "[$bterm getName] [format %.3f [expr {($found - $center) / double($to_dbu)}]]"
  }
  puts "pins: [llength $moved] moved off the straps on $layer_name: [join $moved {, }]"
  return $moved
}

proc track_is_clear {center half clearance straps} {
  foreach strap $straps {
    lassign $strap low high
    if {$center + $half + $clearance > $low && $center - $half - $clearance < $high} {
      return 0
    }
  }
  return 1
}

# EXTRACTED WIRES
# Extraction drops the router's patches from the database, so a stage saves its database first and
# a later session reads the SPEF. One set of rules serves both corners, and each corner reads the file
# on its own so that the fast one is not left on estimates. Shorts that the router left are reported
# by the extraction and by the router check, and do not stop the timing of the stage.
proc extract_corners {corners spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_corner_parasitics $corners $spef
}

proc read_corner_parasitics {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# SCAN ENABLE
# Case analysis holds the scan enable low, which keeps its nets out of the slew and load repair and
# counts, while sign-off still holds the SE pins of the scan flops and clock gates to their limits.
# Those two run with the case lifted.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# ECO ROUNDS
# Worst setup and hold slack, and the counts of slew and load faults, on the wires as they stand.
proc routed_faults {{markers_file ""}} {
  set markers 0
  if {$markers_file ne "" && [file exists $markers_file]} {
    set channel [open $markers_file]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [dict create markers $markers setup $setup hold $hold slew $slew capacitance $capacitance]
}

proc cell_signatures {} {
  set signatures {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $signatures
}

proc lock_unchanged_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Each signal net as the list of its pins with their cells' places.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {before} {
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# REPORTS
# Standard cells without taps and fill.
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc report_closing {name} {
  set file [stage_path $name.rpt]
  set channel [open $file w]
  puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
  puts $channel "logic_cell_area_um2 [format %.1f [logic_cell_area]]"
  close $channel
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_path $name.paths.rpt]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> [stage_path $name.paths.rpt]
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# INPUT SLACKS
# Each data input's worst setup slack at a corner with its full outside budget. The top's hold repair
# may pad a partition input only while the top's own slack at the pin stays above this figure.
proc report_input_slacks {file corner} {
  set channel [open $file w]
  puts $channel "# setup slack (ps) from each input with its budget, corner $corner"
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {[get_property [get_ports $port] direction] ne "input"} {
      continue
    }
    set path [find_timing_paths -from [get_ports $port] -path_delay max -scenes $corner]
    if {$path eq ""} {
      continue
    }
    puts $channel "$port [format %.1f [get_property $path slack]]"
  }
  close $channel
}
