# SESSION
# One mode and one corner, as sign-off times a level.
set mode $::env(MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set instances {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
array set context {
  u_pipe0 "outer normal"
  u_pipe1 "inner normal"
  u_pipe2 "inner mirrored"
  u_pipe3 "outer mirrored"
}

proc fail {message} {
  puts "flat timing: FAIL $message"
  exit 1
}

proc capture_text {command} {
  sta::redirect_string_begin
  catch {uplevel #0 $command}
  return [sta::redirect_string_end]
}

proc read_or_fail {what command} {
  if {[catch {uplevel #0 $command} message]} {
    fail "cannot read $what: $message"
  }
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_TABLE_NETLIST FLAT_TOP_SPEF FLAT_TABLE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
set_thread_count $::env(FLOW_THREADS)
foreach lib [concat $::env(FLOW_LIBS_$corner) $::env(FLAT_SRAM_LIBS)] {
  read_or_fail $lib [list read_liberty $lib]
}
read_or_fail "the top netlist" [list read_verilog $::env(FLAT_TOP_NETLIST)]
read_or_fail "the partition netlist" [list read_verilog $::env(FLAT_TABLE_NETLIST)]
read_or_fail "the hierarchy" [list link_design fdb_top]
foreach inst $instances {
  if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne "fdb_table"} {
    fail "$inst is not linked to the partition netlist"
  }
}

# PARASITICS
# Each partition copy gets the partition's extracted wires under its own path.
read_or_fail "the top parasitics" [list read_spef $::env(FLAT_TOP_SPEF)]
foreach inst $instances {
  read_or_fail "the parasitics of $inst" [list read_spef -path $inst $::env(FLAT_TABLE_SPEF)]
}
# A driver without parasitics fails only where its net has loads and can switch: unused outputs of
# cells and tie cells are left out.
set unannotated 0
set missing {}
foreach line [split [capture_text [list report_parasitic_annotation -report_unannotated]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the parasitic annotation names $name, which is not in the design"
  }
  if {[get_cells -quiet -of_objects $pin] ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [sta::net_load_pins $net]] > 0} {
    incr unannotated
    lappend missing [get_full_name $net]
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics, among them [lrange $missing 0 9]"
}

# CONSTRAINTS
# The partition's constraints give its SRAMs, which have a typical view only, twice the cell derate.
# The top's constraints do not reach inside a partition, so the same derate is set here.
set ::clock_tree_built 1
read_or_fail "the constraints" [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set period [get_property [get_clocks clk] period]

# PARTITION CLOCK ARRIVAL
# Early, midway and late means of the rising-edge arrival over each copy's own registers. The budgets
# count from the midway mean, and a port delay on the register nearest it times with that register's
# late arrival for setup and its early one for hold, so outside figures use the late and early means.
# SRAMs and clock gates are no registers here, and the top's own registers are those outside every copy.
proc mean_arrival {inst} {
  set early_total 0.0
  set late_total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$inst eq "top" ? [regexp {^u_pipe[0-9]+/} $name] : [string first "$inst/" $name] != 0} {
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set early_pin [get_property $pin arrival_min_rise]
    set late_pin [get_property $pin arrival_max_rise]
    set early_total [expr {$early_total + $early_pin}]
    set late_total [expr {$late_total + $late_pin}]
    set first [expr {$count == 0 ? $early_pin : min($first, $early_pin)}]
    set last [expr {$count == 0 ? $late_pin : max($last, $late_pin)}]
    incr count
  }
  if {$count == 0} {
    fail "no registers of $inst are clocked"
  }
  set early [expr {$early_total / $count}]
  set late [expr {$late_total / $count}]
  return [list $early [expr {($early + $late) / 2.0}] $late $first $last]
}

# PORT GROUPS
# Direction, pins of the partition, and the uncertainty that its budget adds on each side.
set groups {
  north_in   in  {lkp_valid lkp_learn lkp_mac* lkp_fid* lkp_port*}
  north_out  out {lkp_ready}
  south_out  out {res_*}
  spine_in   in  {wb_* lrn_ready}
  spine_out  out {lrn_valid lrn_op* lrn_mac* lrn_fid* lrn_port* lrn_index* lrn_occ* lrn_table* sts_*}
  reset_in   in  {rst_n}
  scan_in    in  {scan_in*}
  scan_out   out {scan_out*}
}
set setup_uncertainty 25.0
set hold_uncertainty 10.0

proc worst {values side} {
  set kept {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e29} {
      lappend kept $value
    }
  }
  if {[llength $kept] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$kept]
}

proc pin_value {pin property side} {
  return [worst [list [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]] $side]
}

# An input's budget ends at the input of its driving cell, which the partition's constraints model
# with their own driving cell. The worst path through the pin gives the top's cell that drives it;
# where that is a register, its output stands in.
proc driver_arrival {inst pin} {
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set names {}
  foreach point [lreverse [[[lindex $ends 0] path] pins]] {
    lappend names [get_full_name $point]
  }
  set inside [lsearch -glob $names "$inst/*"]
  if {$inside < 2} {
    return ""
  }
  set driver_in [get_pins [lindex $names [expr {$inside - 2}]]]
  set driver_out [get_pins [lindex $names [expr {$inside - 1}]]]
  if {[get_property $driver_in is_clock]} {
    return [pin_value $driver_out arrival_max max]
  }
  return [pin_value $driver_in arrival_max max]
}

# The arrival and required times are read at the hierarchical pin itself. An outside figure is the
# delay that the partition's own constraints would have to give to see the same timing.
set lines {}
set failures 0
foreach inst $instances {
  lassign [mean_arrival $inst] clock_early mean clock_late
  foreach {group direction patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail "no pin of $inst matches $patterns"
    }
    set setup {}
    set hold {}
    set late {}
    set early {}
    set required_late {}
    set required_early {}
    set driver_late {}
    foreach pin $pins {
      if {$direction eq "in"} {
        set value [driver_arrival $inst $pin]
        if {$value eq ""} {
          fail "no path through [get_full_name $pin] gives its driving cell"
        }
        lappend driver_late $value
      }
      lappend setup [pin_value $pin slack_max min]
      lappend hold [pin_value $pin slack_min min]
      lappend late [pin_value $pin arrival_max max]
      lappend early [pin_value $pin arrival_min min]
      lappend required_late [pin_value $pin required_max min]
      lappend required_early [pin_value $pin required_min max]
    }
    set setup [worst $setup min]
    set hold [worst $hold min]
    set late [worst $late max]
    set early [worst $early min]
    if {$setup eq "" || $hold eq "" || $late eq "" || $early eq ""} {
      fail "$inst $group is not timed"
    }
    if {$direction eq "in"} {
      set outside_max [expr {[worst $driver_late max] - $clock_late}]
      set outside_min [expr {$early - $clock_early}]
    } else {
      set outside_max [expr {$period + $clock_early - $setup_uncertainty - [worst $required_late min]}]
      set outside_min [expr {$clock_late + $hold_uncertainty - [worst $required_early max]}]
    }
    set verdict ok
    if {$setup < 0 || $hold < 0} {
      set verdict VIOLATED
      incr failures
    }
    lappend lines [format "%-5s %-2s %-10s %-8s %-15s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
      $mode $corner $group $inst $context($inst) $setup $hold $late $early $mean $outside_max $outside_min $verdict]
  }
}

# CLOCK ACROSS THE HIERARCHY
# Each level's port budgets count from its own mean clock arrival, so a partition copy whose mean
# strays from the spine's moves every budget between them. Each copy must lie within the sign-off's
# window for port registers on ASAP7 (30 ps) of the top's mean, and the spread of all register
# arrivals is reported beside it.
set skew_window 30.0
lassign [mean_arrival top] top_early top_mean top_late top_first top_last
set clock_lines {}
set design_first $top_first
set design_last $top_last
foreach inst [concat top $instances] {
  lassign [mean_arrival $inst] early mean late first last
  set design_first [expr {min($design_first, $first)}]
  set design_last [expr {max($design_last, $last)}]
  set offset [expr {$mean - $top_mean}]
  set verdict ok
  if {abs($offset) > $skew_window} {
    set verdict OUTSIDE
    incr failures
  }
  lappend clock_lines [format "%-5s %-2s clock %-8s insertion %7.1f ps (registers %7.1f to %7.1f), offset from the top %6.1f ps  %s" \
    $mode $corner $inst $mean $first $last $offset $verdict]
}
lappend clock_lines [format "%-5s %-2s clock spread over every register of both levels %.1f ps" $mode $corner \
  [expr {$design_last - $design_first}]]

# WHOLE DESIGN
set design_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set design_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$design_setup < 0 || $design_hold < 0} {
  incr failures
}

set channel [open $report w]
puts $channel "# ps; arrivals at the partition pin; clock is the midway mean arrival at the copy's own registers;"
puts $channel "# out_max and out_min are the outside delays that the partition's constraints would need to see this timing;"
puts $channel "# an input's out_max is taken at the input of the top's cell that drives the pin, which the constraints model"
puts $channel [format "%-5s %-2s %-10s %-8s %-15s %8s %8s %8s %8s %8s %8s %8s  %s" \
  mode corner group instance context setup hold arr_max arr_min clock out_max out_min verdict]
puts $channel [join $lines "\n"]
puts $channel [format "%-5s %-2s top registers: mean clock arrival %.1f ps" $mode $corner $top_mean]
puts $channel [join $clock_lines "\n"]
puts $channel [format "%-5s %-2s whole design: worst setup %.1f ps, worst hold %.1f ps, %s loaded nets without parasitics" \
  $mode $corner $design_setup $design_hold $unannotated]
close $channel
puts [join $lines "\n"]
puts [join $clock_lines "\n"]
puts [format "flat timing: %s %s whole design setup %.1f hold %.1f" $mode $corner $design_setup $design_hold]
report_checks -path_delay max -group_path_count 3 -digits 1 > [file rootname $report].paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> [file rootname $report].paths.rpt
if {$failures > 0} {
  fail "$mode $corner: $failures negative slacks or clock offsets outside $skew_window ps"
}
puts "flat timing: $mode $corner met"
