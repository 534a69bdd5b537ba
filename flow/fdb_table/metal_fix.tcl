# TRIAL CHANGE
# A change that keeps the function, to show that the spares serve a metal-only fix: one logic gate is
# rebuilt from the spare of its function beside it, and one net is re-driven by a spare buffer. Both
# are picked by query on the routed partition, so the trial follows whatever database it starts from.
# Each must lie beside its spare, so that the new wires stay short, and on paths with slack to spare:
# the spares are RVT cells a little way off, and the buffer adds a stage to every moved load.
set fix_gate_functions {NAND2 NOR2 AND2 OR2 XOR2 AO22}
set fix_gate_reach 1.5         ;# um, gate centre to spare centre
set fix_net_reach 5.0          ;# um, buffer centre to every pin of the net
set fix_net_loads 3
set fix_setup_slack 150.0      ;# ps at the gate's output or the net's driver
set fix_hold_slack 30.0        ;# ps at the gate's output or each load of the net

proc centre_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [ord::dbu_to_microns [expr {round(abs($dx) + abs($dy))}]]
}

# Worst slack through a pin over both corners, or INF where no path is timed.
proc pin_slack {iterm kind} {
  set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_$kind]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "INF"}]
}

proc free_spares {role} {
  set found {}
  foreach inst [spare_insts] {
    if {[string match *_$role [$inst getName]] && ![catch {check_unused_spare $inst}]} {
      lappend found $inst
    }
  }
  return $found
}

# Signal nets of a cell that a change may touch: no clock, no dont_touch, no tie net of a cluster.
proc plain_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
    ![$net isDoNotTouch] && ![string match spare_* [$net getName]]}]
}

proc plain_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![$inst isDoNotTouch] &&
    ![string match spare_* [$inst getName]]}]
}

# GATE
# The gate of one of the functions nearest to a free spare of its own function, with every pin on a
# plain net and the slacks at its output above the bars. Returns {gate spare distance setup hold}.
proc pick_gate {functions reach setup_bar hold_bar} {
  set spares {}
  foreach function $functions {
    set role [string tolower $function]
    dict set spares $function [free_spares $role]
  }
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![plain_cell $inst] || [catch {cell_function [[$inst getMaster] getName]} function] ||
        ![dict exists $spares $function]} {
      continue
    }
    set nearest ""
    foreach spare [dict get $spares $function] {
      set distance [centre_distance $inst $spare]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $spare $distance]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set plain 1
    foreach pin [signal_pins $inst] {
      if {![plain_net [[$inst findITerm $pin] getNet]]} {
        set plain 0
      }
    }
    if {!$plain} {
      continue
    }
    set output [$inst findITerm [lindex [output_pins $inst] 0]]
    set setup [pin_slack $output max]
    set hold [pin_slack $output min]
    if {$setup eq "INF" || $hold eq "INF" || $setup < $setup_bar || $hold < $hold_bar} {
      continue
    }
    set candidate [list [$inst getName] [[lindex $nearest 0] getName] [lindex $nearest 1] $setup $hold]
    if {$best eq "" || [lindex $nearest 1] < [lindex $best 2] ||
        ([lindex $nearest 1] == [lindex $best 2] && [string compare [$inst getName] [lindex $best 0]] < 0)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "metal: no gate of $functions within $reach um of a free spare with $setup_bar / $hold_bar ps of slack"
  }
  return $best
}

# NET
# The net whose farthest pin lies nearest to a free spare buffer, among plain nets driven by a plain
# cell with enough loads, all standard cells, with the setup slack at the driver and the hold slack at
# every load above the bars. Nets on the pins of the cells to avoid are left out. The loads nearer the
# buffer than the driver move to the buffer, or all of them if none is.
# Returns {net buffer loads reach setup hold}.
proc pick_net {reach least_loads setup_bar hold_bar avoid} {
  set buffers [free_spares buf2]
  set skip [dict create]
  foreach name $avoid {
    set inst [find_cell $name]
    foreach pin [signal_pins $inst] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set skip [$net getName] 1
      }
    }
  }
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    if {![plain_net $net] || [llength [$net getBTerms]] > 0 || [dict exists $skip [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![plain_cell [$driver getInst]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] < $least_loads} {
      continue
    }
    if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]] > 0} {
      continue
    }
    set nearest ""
    foreach buffer $buffers {
      if {[centre_distance [$driver getInst] $buffer] > $reach} {
        continue
      }
      set farthest 0.0
      foreach iterm [concat [list $driver] $loads] {
        set farthest [expr {max($farthest, [centre_distance [$iterm getInst] $buffer])}]
      }
      if {$farthest <= $reach && ($nearest eq "" || $farthest < [lindex $nearest 1])} {
        set nearest [list $buffer $farthest]
      }
    }
    if {$nearest eq "" || ($best ne "" && [lindex $nearest 1] > [lindex $best 3])} {
      continue
    }
    set setup [pin_slack $driver max]
    set hold INF
    foreach iterm $loads {
      set slack [pin_slack $iterm min]
      if {$slack eq "INF"} {
        set hold ""
        break
      }
      set hold [expr {min($hold, $slack)}]
    }
    if {$setup eq "INF" || $hold eq "" || $setup < $setup_bar || $hold < $hold_bar} {
      continue
    }
    lassign $nearest buffer farthest
    set moved {}
    foreach iterm $loads {
      if {[centre_distance [$iterm getInst] $buffer] < [centre_distance [$iterm getInst] [$driver getInst]]} {
        lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $moved] == 0} {
      set moved [lmap iterm $loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    }
    set candidate [list [$net getName] [$buffer getName] [lsort $moved] $farthest $setup $hold]
    if {$best eq "" || $farthest < [lindex $best 3] ||
        ($farthest == [lindex $best 3] && [string compare [$net getName] [lindex $best 0]] < 0)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "metal: no net within $reach um of a free spare buffer with $setup_bar / $hold_bar ps of slack"
  }
  return $best
}

# CHANGE
lassign [pick_gate $fix_gate_functions $fix_gate_reach $fix_setup_slack $fix_hold_slack] \
  gate gate_spare gate_distance gate_setup gate_hold
lassign [pick_net $fix_net_reach $fix_net_loads $fix_setup_slack $fix_hold_slack [list $gate $gate_spare]] \
  net buffer loads net_reach net_setup net_hold
set block [ord::get_db_block]
set fix_record [open [stage_path metal.change] w]
puts $fix_record [format "gate %s %s %s spare %s %s %s distance_um %.3f setup_ps %.1f hold_ps %.1f" \
  $gate [[[find_cell $gate] getMaster] getName] [um_point [find_cell $gate]] \
  $gate_spare [[[find_cell $gate_spare] getMaster] getName] [um_point [find_cell $gate_spare]] \
  $gate_distance $gate_setup $gate_hold]
puts $fix_record [format "net %s driver %s loads %d moved %d buffer %s %s reach_um %.3f setup_ps %.1f hold_ps %.1f" \
  $net [[[net_driver [$block findNet $net]] getInst] getName] [expr {[llength [[$block findNet $net] getITerms]] - 1}] \
  [llength $loads] $buffer [um_point [find_cell $buffer]] $net_reach $net_setup $net_hold]
puts $fix_record "moved_loads [join $loads { }]"
close $fix_record

use_spare $gate $gate_spare
redrive_with_spare $net $buffer $loads ${buffer}_net
