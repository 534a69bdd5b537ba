set level $::env(FLOW_CHECK_LEVEL)
source [file normalize [file dirname [info script]]/../flow/$level/setup.tcl]

read_technology SS
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Spare cells are counted apart from the function's cells wherever cells are counted.
proc is_spare {inst} {
  return [regexp {^spare_.+_(inv1|inv4|buf2|buf4|nand2|nor2|and2|or2|xor2|ao22|flop0|flop1|tielo|tiehi)$} [$inst getName]]
}

# SETTINGS OF THE FLOOR PLAN
set settings {}
set channel [open [file dirname $::env(FLOW_CHECK_DB)]/floorplan.settings]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] >= 2} {
    dict set settings [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel

# UTILISATION
# Cell area over the core less macros and halos, from synthesis and as placed.
set core [$block getCoreArea]
set macros {}
set blocked 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set blocked [expr {$blocked + ($x1 - $x0 + 2 * $macro_halo) * ($y1 - $y0 + 2 * $macro_halo)}]
  }
}
set placeable [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set placed_area 0.0
set spare_area 0.0
set slvt 0
set cells 0
set spare_slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[is_spare $inst]} {
    incr spares
    incr spare_slvt [string match *_SL [$master getName]]
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
set start [dict get $settings utilisation]
if {[info exists target_utilisation]} {
  set at_least_outline [expr {[dict exists $settings outline_at_macro_limit] && [dict get $settings outline_at_macro_limit]}]
  judge utilisation_at_floorplan \
    [expr {abs($start - $target_utilisation) <= 0.01 || ($at_least_outline && $start < $target_utilisation)}] \
    "[format %.3f $start] against [format %.2f $target_utilisation]"
}
# The spares' area counts towards the utilisation, and the SLVT share is of the function cells only.
judge utilisation_as_placed [expr {$placed_area / $placeable <= 0.70}] \
  "[format %.3f [expr {$placed_area / $placeable}]] of [format %.0f $placeable] um2, at most 0.70\
 ([format %.1f [expr {$placed_area - $spare_area}]] um2 in $cells function cells,\
 [format %.1f $spare_area] um2 in $spares spares)"
judge slvt_share [expr {$slvt <= 0.28 * $cells}] "$slvt of $cells function cells, at most 28%;\
 $spare_slvt of $spares spares not counted"

# KEY-PAIR CHANNELS
# Placed density of each key-pair channel (the region budget's tight spot), at most the region aim of
# 70%, with the spares' share shown apart.
if {[info exists key_master]} {
  set keys [lsort -command compare_east [macros_of $key_master]]
  foreach {west east} $keys {
    lassign [box_um [$west getBBox]] wx0 wy0 wx1 wy1
    lassign [box_um [$east getBBox]] ex0 ey0 ex1 ey1
    set x0 [expr {$wx1 + $macro_halo}]
    set x1 [expr {$ex0 - $macro_halo}]
    set y0 [expr {$wy0 - $macro_halo}]
    set y1 [um [$core yMax]]
    set function_area 0.0
    set channel_spare_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      set x [expr {($cx0 + $cx1) / 2}]
      set y [expr {($cy0 + $cy1) / 2}]
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
      if {[is_spare $inst]} {
        set channel_spare_area [expr {$channel_spare_area + $area}]
      } else {
        set function_area [expr {$function_area + $area}]
      }
    }
    set channel_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set density [expr {($function_area + $channel_spare_area) / $channel_area}]
    judge "key_channel_density [$west getName]" [expr {$density <= 0.70}] \
      "[format %.1f [expr {100 * $density}]]% of [format %.1f $channel_area] um2, at most 70%\
 ([format %.1f $function_area] um2 function, [format %.1f $channel_spare_area] um2 spares)"
  }
}

# KEEP-OUTS
set intruders {}
set spare_intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.001}]]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      incr spare_intruders [is_spare $inst]
    }
  }
}
judge keep_outs [expr {[llength $intruders] == 0}] \
  "[expr {[llength $intruders] - $spare_intruders}] function cells and $spare_intruders spares inside a macro halo\
 [lrange $intruders 0 4]"

# PIN SIDES
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
  }
  return none
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}

foreach {edge patterns} [list north $north_ports south $south_ports east $east_ports west $west_ports] {
  set wrong {}
  set names [ports_matching $patterns]
  foreach name $names {
    if {[pin_edge [$block findBTerm $name]] ne $edge} {
      lappend wrong $name
    }
  }
  judge pins_$edge [expr {[llength $wrong] == 0}] "[llength $names] ports, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# MACRO ORIENTATION AND CHANNELS
foreach {master orients} $macro_orientations {
  set found [lmap inst [macros_of $master] {$inst getOrient}]
  judge orientation_$master [expr {$found eq $orients}] "$found, expected $orients"
}

# A gap between neighbours is a working channel where the pins of both face it, and plain otherwise.
proc faces {inst side} {
  set pin_side [dict get $::macro_pin_sides [[$inst getMaster] getName]]
  if {[$inst getOrient] eq "MY"} {
    set pin_side [expr {$pin_side eq "east" ? "west" : "east"}]
  }
  return [expr {$pin_side eq $side}]
}

foreach west $macros {
  set box [$west getBBox]
  set east ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] || [$other_box yMax] <= [$box yMin] || [$box yMax] <= [$other_box yMin]} {
      continue
    }
    if {$east eq "" || [$other_box xMin] < [[$east getBBox] xMin]} {
      set east $other
    }
  }
  if {$east eq "" || ([faces $west east] && [faces $east west])} {
    continue
  }
  set gap [um [expr {[[$east getBBox] xMin] - [$box xMax]}]]
  judge "plain channel [$west getName] [$east getName]" [expr {$gap <= $plain_channel_limit}] \
    "[format %.2f $gap] um, at most $plain_channel_limit"
}

# SCAN CHAINS
# Each chain is traced from its input port through SI and QN to its output port, across the buffers
# and inverters that repair put on the way.
# Buffers and inverters of any kind: one signal input, one output, no state.
proc passes_through {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_successors {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[passes_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

proc trace_chain {in_port} {
  set net [[$::block findBTerm $in_port] getNet]
  set flops {}
  while {1} {
    lassign [scan_successors $net] next ports
    if {[llength $next] != 1} {
      return [list $flops $ports [llength $next]]
    }
    set next [lindex $next 0]
    if {[lsearch -exact $flops $next] >= 0} {
      error "scan: loop at [$next getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# A spare flop is a scan flop like any other: it is chained and counted, and also shown apart.
set chained 0
set spares_chained 0
dict for {clock ports} $scan_chains {
  set lengths {}
  foreach pair $ports {
    lassign $pair in_port out_port
    lassign [trace_chain $in_port] flops ends branches
    set spare_flops 0
    foreach flop $flops {
      incr spare_flops [is_spare $flop]
    }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    incr spares_chained $spare_flops
    judge "chain $in_port" [expr {[lsearch -exact $ends $out_port] >= 0 && $branches == 0 && [llength $flops] > 0}] \
      "[llength $flops] flops ($spare_flops spares), ends at {$ends} with $branches further scan inputs"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge "chains on $clock" [expr {[llength $ports] == [llength $lengths] && $spread <= 1}] \
    "[llength $lengths] chains of $lengths flops"
}
set scan_flops 0
set spare_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    incr spare_scan_flops [is_spare $inst]
  }
}
judge scan_flops_chained [expr {$chained == $scan_flops}] \
  "$chained of $scan_flops scan flops; of these spares, $spares_chained of $spare_scan_flops"

# ROUTING LAYERS
# Rails and straps count; the short pieces of via stacks do not.
set top_signal [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
judge signal_layers [expr {$top_signal eq $expected_top_signal_layer}] "$signal_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [pin_layers $bterm] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_signal"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > [ord::microns_to_dbu 2.0]} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
judge grid_layers [expr {$grid_layers eq [lsort $expected_grid_layers]}] "$grid_layers, expected $expected_grid_layers"

puts "[expr {$failures ? "FAIL" : "pass"}] floorplan check of $level: $failures failures"
if {$failures} {
  exit 1
}
