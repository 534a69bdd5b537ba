source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl
source $flow_dir/scan/swap.tcl

set corners {SS FF}
load_built_stage final $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set hold_margin 5
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE TIMING
read_corner_parasitics $corners [stage_path final.spef]
report_closing patch_before

# CONES
# patch_cells, patch_new_registers, patch_roots and patch_renames, from the netlists.
source $::env(PATCH_CONES)

remove_fillers
set cells_before [cell_signatures]
set nets_before [net_signatures]
global_route -start_incremental

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "patch_leaf_[incr ::leaf_count]"]
    $iterm connect $net
  }
  return $net
}
set leaf_count 0

# An input port that only drives buffers is taken behind its first buffer, so that the port still
# sees a buffer and nothing else.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    if {$buffer eq ""} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    return $net
  }
  return [[$buffer findITerm Y] getNet]
}

proc patch_net {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $first]
      }
      return $net
    }
    register - pin {
      return [pin_net $first $second]
    }
    port {
      return [port_net $first]
    }
    default {
      error "patch: cannot connect to $reference"
    }
  }
}

# NEW REGISTERS
# They take the scan twin that the floorplan's swap gives their plain flop.
set new_registers {}
foreach entry $patch_new_registers {
  lassign $entry name master clock
  set twin [scan_twin_of $master]
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  lappend new_registers [list $inst $clock]
}

# NEW GATES
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# CHANGED PINS
set dropped {}
foreach entry $patch_roots {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dropped $old
  }
  $iterm connect [patch_net $reference]
}

# DEAD GATES
# Gates whose outputs drive nothing go, and then the gates behind them, as far as they die.
proc sequential {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]}]
}

proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# The work list holds names, since a net can come up again after it was destroyed.
set swept 0
set pending [lmap net $dropped {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![unloaded $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  set drivers [lsort -unique $drivers]
  if {[llength [lmap inst $drivers {expr {[[$inst getMaster] isBlock] || [sequential $inst] ? 1 : [continue]}}]] > 0} {
    continue
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && ![unloaded [$iterm getNet]]} {
        set dead 0
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$dead} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr swept
      lappend pending {*}[lmap input $inputs {$input getName}]
    }
  }
}
puts "patch: [llength $patch_cells] gates and [llength $new_registers] registers added, $swept dead gates removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to; cells that only meet other new cells
# follow them over a few rounds.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq [$::scan_enable_net getName]} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set places {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $places [$other getName]]} {
        lassign [dict get $places [$other getName]] x y
      } elseif {[$other isPlaced]} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "patch: no place for [$inst getName], which meets no placed cell"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock leaf of the nearest register with the same clock root, the scan
# enable of the nearest scan flop, and a place in the chain just ahead of that flop.
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 40} {
    incr seen
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$inst getName]"
    }
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set roots {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$clock_net getName]]} {
    dict set roots [$clock_net getName] [clock_root $clock_net]
  }
  dict lappend by_root [dict get $roots [$clock_net getName]] $inst
  lappend scan_flops $inst
}

set new_flops {}
foreach pair $new_registers {
  lassign $pair inst clock
  set root [expr {[lindex $clock 0] eq "port" ? "port [lindex $clock 1]" : "gate [lindex $clock 1]"}]
  if {![dict exists $by_root $root]} {
    error "patch: no register of the database is clocked from $root"
  }
  set neighbour [nearest $inst [dict get $by_root $root]]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "patch: [$inst getName] on [$leaf getName] beside [$neighbour getName]"
  lappend new_flops $inst
}

# STITCHING
if {[llength $new_flops] > 0} {
  set next [nearest [lindex $new_flops 0] $scan_flops]
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  $next_si disconnect
  foreach inst $new_flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst getName] QN]
  }
  $next_si connect $previous
  puts "patch: [llength $new_flops] new scan flops stitched ahead of [$next getName]"
}

# Chains traced from each scan input to its output, through buffers and inverters.
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc report_chains {chains} {
  dict for {clock ports} $chains {
    foreach pair $ports {
      lassign $pair in_port out_port
      set net [[$::block findBTerm $in_port] getNet]
      set length 0
      while {1} {
        set flop [next_scan_flop $net 0]
        if {$flop eq ""} {
          break
        }
        incr length
        set net [[$flop findITerm QN] getNet]
      }
      puts "scan: $in_port -> $out_port on $clock: $length flops"
    }
  }
}

# PLACEMENT
# Unchanged cells are locked, so that only new cells move.
set locked [lock_unchanged_cells $cells_before]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING ON GLOBAL ROUTES
set touched [destroy_changed_wires $nets_before]
global_route -end_incremental
estimate_parasitics -global_routing
set faults [routed_faults]
puts "patch: on global routes, $faults"

# REPAIR
# The cells of the release are held with dont_touch, so that the repairs size and buffer the new
# cells and their nets alone, and locked, since the repairs otherwise shift them to make room.
if {[dict get $faults setup] < 0 || [dict get $faults hold] < 0 || [dict get $faults slew] > 0 ||
    [dict get $faults capacitance] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set locked [lock_unchanged_cells $cells_before]
  global_route -start_incremental
  repair_design_with_scan_enable
  repair_timing -setup -skip_pin_swap
  # Hold is repaired only when the margin is missed, since the repair also pads narrow paths of the
  # release, which would change nets that the patch leaves alone.
  if {[dict get $faults hold] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [destroy_changed_wires $nets_before]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "patch: after the repair, [routed_faults]"
}
report_closing patch_global

# DETAILED ROUTE
detailed_route -output_drc [stage_path patch.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# FILLER
filler_placement $fillers
global_connect
check_placement -verbose

# NAMES
foreach pair $patch_renames {
  lassign $pair old new
  [$block findInst $old] rename $new
}
report_chains $scan_chains
save_stage patch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path patch.v]

# COUNTS
set cells_after [cell_signatures]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set changed_cells {}
set renamed {}
foreach pair $patch_renames {
  dict set renamed [lindex $pair 1] [lindex $pair 0]
}
dict for {name signature} $cells_after {
  if {[lindex $signature 0] in $fillers} {
    continue
  }
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $signature 0]} {
    dict incr counts resized
    lappend changed_cells "resized $name [lindex [dict get $cells_before $name] 0] [lindex $signature 0]"
  } elseif {[lindex [dict get $cells_before $name] 1] ne [lindex $signature 1]} {
    dict incr counts moved
    lappend changed_cells "moved $name [lindex [dict get $cells_before $name] 1] [lindex $signature 1]"
  }
}
set renamed_from [lmap pair $patch_renames {lindex $pair 0}]
dict for {name signature} $cells_before {
  if {![dict exists $cells_after $name] && $name ni $renamed_from} {
    dict incr counts removed
  }
}
set channel [open [stage_path patch.counts] w]
dict for {kind count} $counts {
  puts $channel "cells_$kind $count"
}
puts $channel "nets_rerouted $touched"
foreach line $changed_cells {
  puts $channel $line
}
close $channel
puts "patch: cells [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved; $touched nets routed again"

# ROUTER CHECK
drt::check_drc -output_file [stage_path patch.final.drc.rpt]

# EXTRACTED TIMING
extract_corners $corners [stage_path patch.spef]
report_port_registers [stage_path patch.port_registers.rpt] 30
report_closing patch
