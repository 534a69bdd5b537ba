# TECHNOLOGY
proc read_technology {corner} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
  }
  foreach lib $::env(FLOW_MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# STAGES
proc stage_path {name} {
  return $::env(FLOW_BUILD)/$name
}

proc load_stage {name} {
  read_technology SS
  read_db [stage_path $name.odb]
  read_sdc $::env(FLOW_SDC)
  set_wire_values
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
}

# Number to the nearest multiple of a pitch.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# QUERIES
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [expr {[$a getName] eq [$b getName] ? 0 : ([lindex [lsort -dictionary [list [$a getName] [$b getName]]] 0] eq [$a getName] ? -1 : 1)}]
}

proc compare_east {a b} {
  return [expr {[[$a getBBox] xMax] - [[$b getBBox] xMax]}]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# PLACING BY HAND
proc place_fixed_macro {inst x y orient} {
  set site_width 0.054
  set row_height 0.270
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc constrain_pins {patterns region} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  return [llength $names]
}

# REPORTS
# HELD PINS
# Reads each signal pin's layer and rectangle from an abstract and places the pin there. Every port
# must have exactly one rectangle, and the abstract no pin that the design lacks.
proc abstract_pins {file} {
  set channel [open $file r]
  set pins [dict create]
  set name ""
  set signal 0
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [split [string trim [string map {";" ""} $line]]]
    set words [lsearch -all -inline -not -exact $words ""]
    switch -- [lindex $words 0] {
      PIN { set name [lindex $words 1]; set signal 0; set layer "" }
      USE { set signal [expr {[lindex $words 1] eq "SIGNAL"}] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$name ne "" && $signal} {
          dict lappend pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END { if {[lindex $words 1] eq $name} { set name "" } }
    }
  }
  close $channel
  return $pins
}

proc hold_pins {file} {
  set pins [abstract_pins $file]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set missing [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
  set extra [lmap pin [dict keys $pins] {expr {$pin in $ports ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    error "held pins: [llength $missing] ports without a pin in $file ([lrange $missing 0 4]),\
      [llength $extra] pins of no port ([lrange $extra 0 4])"
  }
  foreach port $ports {
    set rects [dict get $pins $port]
    if {[llength $rects] != 1} {
      error "held pins: $port has [llength $rects] rectangles in $file"
    }
    lassign [lindex $rects 0] layer x1 y1 x2 y2
    place_pin -pin_name $port -layer $layer -placed_status \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
  # Each pin must land exactly on its rectangle.
  set moved {}
  foreach port $ports {
    lassign [lindex [dict get $pins $port] 0] layer x1 y1 x2 y2
    set want [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$have ne $want || [[$box getTechLayer] getName] ne $layer} {
      lappend moved $port
    }
  }
  if {[llength $moved]} {
    error "held pins: [llength $moved] pins off their rectangles in $file ([lrange $moved 0 4])"
  }
  puts "held pins: [llength $ports] pins placed from $file"
}

proc report_stage {name} {
  set file [stage_path $name.rpt]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set channel [open $file w]
  puts $channel "die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
  puts $channel "instances [llength [$block getInsts]]"
  puts $channel "standard_cell_area_um2 [format %.1f [standard_cell_area]]"
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_path $name.paths.rpt]
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_design_area >> $file
}

# PLACEMENT
# A first placement gives the scan chains their order; timing-driven placement, repair and legalisation
# follow, and a global route reports congestion.
# BLOCKAGES
# A soft placement blockage over a box (um) keeps the placer's cells out of it; the taps stay.
proc block_placement {box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts "soft placement blockage: $box um"
}

proc place_and_stitch {density chains} {
  global_placement -density $density -skip_io
  stitch_chains $chains

  # The scan enable gets a buffer tree from the fan-out limit.
  set_max_fanout 24 [current_design]
  global_placement -density $density -timing_driven -routability_driven -incremental
  estimate_parasitics -placement
  repair_design
  detailed_placement
  improve_placement
  optimize_mirroring
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement -verbose

  file delete -force [stage_path place.congestion.rpt]
  global_route -congestion_report_file [stage_path place.congestion.rpt] -allow_congestion -verbose
  estimate_parasitics -global_routing
}
