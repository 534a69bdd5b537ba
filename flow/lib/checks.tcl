# CHECKS THAT STOP THE FLOW


# Every endpoint and port must be timed, and every register clocked. An input without a delay passes
# when a path from it is bounded all the same, as an asynchronous reset under set_max_delay is.
proc check_endpoints {} {
  set file [stage_path check_setup.rpt]
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $file
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set faults {}
  set heading ""
  foreach line $lines {
    if {![string match " *" $line]} {
      set heading $line
      lappend faults $line
    } elseif {[string match "*missing set_input_delay*" $heading] && [input_is_bounded [string trim $line]]} {
      continue
    } else {
      lappend faults $line
    }
  }
  set listed [lsearch -all -inline -glob $faults " *"]
  if {[llength $listed] > 0 || [llength [lsearch -all -inline -regexp $faults {loop|clock}]] > 0} {
    puts [join $faults "\n"]
    error "constraints leave endpoints, ports or registers untimed"
  }
}

proc input_is_bounded {port} {
  set text [capture_report [list report_checks -from [get_ports $port] -format end]]
  return [regexp {\((MET|VIOLATED)\)} $text]
}

proc capture_report {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Macros must be fixed, inside the core, on the site grid and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.270]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "illegal macros: [llength $faults]"
  }
}

# Every supply pin must sit on its net, and the grid of each net must hold together.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] "\n"]
    error "unconnected supply pins: [llength $faults]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
