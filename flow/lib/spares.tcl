# SPARE CELLS
# Clusters of one recipe for metal-only fixes, placed and fixed before global placement. Each cluster
# holds its own tie cells; every spare logic input is tied through them and every logic output is left
# open. The two flip-flops are the design's scan flip-flop, clocked from the ungated clock root, with D
# tied and scan enable connected; the stitcher connects their scan input like every other scan flip-flop's.
# Instances are spare_<cluster>_<role>; the tie nets are spare_<cluster>_lo and spare_<cluster>_hi.

set spare_recipe {
  flop0 SDFHx1_ASAP7_75t_R  {D lo}
  flop1 SDFHx1_ASAP7_75t_R  {D lo}
  xor2  XOR2x1_ASAP7_75t_R  {A lo B hi}
  ao22  AO22x1_ASAP7_75t_R  {A1 lo A2 hi B1 lo B2 hi}
  buf4  BUFx4_ASAP7_75t_R   {A hi}
  inv4  INVx4_ASAP7_75t_R   {A hi}
  nand2 NAND2x1_ASAP7_75t_R {A lo B lo}
  nor2  NOR2x1_ASAP7_75t_R  {A lo B lo}
  and2  AND2x2_ASAP7_75t_R  {A hi B hi}
  or2   OR2x2_ASAP7_75t_R   {A lo B lo}
  buf2  BUFx2_ASAP7_75t_R   {A lo}
  inv1  INVx1_ASAP7_75t_R   {A lo}
  tielo TIELOx1_ASAP7_75t_R {}
  tiehi TIEHIx1_ASAP7_75t_R {}
}
set spare_clock_pin CLK
set spare_enable_pin SE

# Cluster counts of a region: the fewest clusters on an even grid whose cells' corners lie within the
# reach of their centre. Returns {columns rows}.
proc spare_grid {width height reach} {
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    set half_x [expr {$width / (2.0 * $columns)}]
    if {$half_x >= $reach} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($reach * $reach - $half_x * $half_x)))))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  if {$best eq ""} {
    error "spares: no grid covers a region of $width by $height um within $reach um"
  }
  return $best
}

# Sites of a list of regions {name x1 y1 x2 y2} (um): a grid in each, numbered from its south-west.
# A site inside a placement blockage moves out past its nearer side, by the given clearance.
proc spare_sites {regions reach {blockages {}} {clearance 2.0}} {
  set sites {}
  set lines {}
  foreach {name x1 y1 x2 y2} $regions {
    lassign [spare_grid [expr {$x2 - $x1}] [expr {$y2 - $y1}] $reach] columns rows
    set pitch_x [expr {($x2 - $x1) / $columns}]
    set pitch_y [expr {($y2 - $y1) / $rows}]
    set number 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x1 + ($column + 0.5) * $pitch_x}]
        set y [expr {$y1 + ($row + 0.5) * $pitch_y}]
        foreach blockage $blockages {
          lassign $blockage bx1 by1 bx2 by2
          if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
            set x [expr {$x - $bx1 < $bx2 - $x ? $bx1 - $clearance : $bx2 + $clearance}]
          }
        }
        lappend sites ${name}_$number [list $x1 $y1 $x2 $y2] $x $y
        incr number
      }
    }
    lappend lines [format "%-8s %7.2f x %6.2f um  %d x %d clusters, pitch %.2f x %.2f um" \
      $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] $columns $rows $pitch_x $pitch_y]
  }
  return [list $sites $lines]
}

# Free space by row: each row's span and the spans that fixed cells and placement blockages take.
proc spare_row_space {} {
  set block [ord::get_db_block]
  set space {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set space [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] {}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    dict for {name row} $space {
      lassign $row rx1 ry1 rx2 ry2 orient spans
      if {$y1 < $ry2 && $ry1 < $y2 && $x1 < $rx2 && $rx1 < $x2} {
        lappend spans [list $x1 $x2]
        dict set space $name [list $rx1 $ry1 $rx2 $ry2 $orient $spans]
      }
    }
  }
  return $space
}

# The free site nearest to (x, y) for a cell of a width, inside a box, over rows near y (all in dbu).
proc spare_spot {space width x y box window} {
  set site [ord::microns_to_dbu 0.054]
  lassign $box bx1 by1 bx2 by2
  set best {}
  dict for {name row} $space {
    lassign $row rx1 ry1 rx2 ry2 orient spans
    set dy [expr {abs(($ry1 + $ry2) / 2 - $y)}]
    if {$dy > $window || $ry1 < $by1 || $ry2 > $by2} {
      continue
    }
    set low [expr {max($rx1, $bx1, $x - $window)}]
    set high [expr {min($rx2, $bx2, $x + $window) - $width}]
    set low [expr {$rx1 + int(ceil(($low - $rx1) / double($site))) * $site}]
    for {set left $low} {$left <= $high} {incr left $site} {
      set free 1
      foreach span $spans {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + 2 * $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $name $left $ry1 $orient]
      }
    }
  }
  return $best
}

# Creates, connects, places and fixes one cluster around (x, y) um inside box {x1 y1 x2 y2} um.
proc spare_cluster {space_name cluster box x y clock_net enable_net} {
  upvar 1 $space_name space
  set block [ord::get_db_block]
  set db [ord::get_db]
  set window [ord::microns_to_dbu 2.5]
  set nets [dict create \
    lo [odb::dbNet_create $block spare_${cluster}_lo] \
    hi [odb::dbNet_create $block spare_${cluster}_hi]]
  set box_dbu [lmap value $box {ord::microns_to_dbu $value}]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach {role master_name inputs} $::spare_recipe {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
    foreach {pin tie} $inputs {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    switch -- $role {
      tielo { [$inst findITerm L] connect [dict get $nets lo] }
      tiehi { [$inst findITerm H] connect [dict get $nets hi] }
    }
    if {[string match flop* $role]} {
      [$inst findITerm $::spare_clock_pin] connect $clock_net
      [$inst findITerm $::spare_enable_pin] connect $enable_net
    }
    set spot [spare_spot $space [$master getWidth] $x_dbu $y_dbu $box_dbu $window]
    if {$spot eq ""} {
      error "spares: no room for spare_${cluster}_$role near ($x, $y) um"
    }
    lassign $spot cost row left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
    lassign [dict get $space $row] rx1 ry1 rx2 ry2 row_orient spans
    lappend spans [list $left [expr {$left + [$master getWidth]}]]
    dict set space $row [list $rx1 $ry1 $rx2 $ry2 $row_orient $spans]
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Every cluster of a level. Regions {name x1 y1 x2 y2} um; reach is the coverage distance less the
# cluster's own half size. Writes the sites and grids to spares.settings.
proc insert_spares {regions reach clock_port enable_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um_of $value}]
  }
  lassign [spare_sites $regions $reach $blockages] sites lines
  set space [spare_row_space]
  set count 0
  foreach {cluster box x y} $sites {
    spare_cluster space $cluster $box $x $y $clock_net $enable_net
    incr count
  }
  set positions [open [stage_path spares.positions] w]
  foreach inst [spare_insts] {
    puts $positions "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  close $positions
  set record [open [stage_path spares.settings] w]
  puts $record "reach_um $reach"
  puts $record "clusters $count"
  puts $record "cells [expr {$count * [llength $::spare_recipe] / 3}]"
  foreach line $lines {
    puts $record "region $line"
  }
  close $record
  puts "spares: $count clusters of [expr {[llength $::spare_recipe] / 3}] cells"
  puts "spares: [join $lines "\nspares: "]"
  return $count
}

proc um_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc um_of {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# SPARE CHECK
# Stops the flow where a stage took, moved or changed a spare: each keeps its master, place and
# orientation from the floorplan, its clusters stay complete, its logic inputs stay on the cluster's
# tie nets with the outputs open, and its flip-flops keep D tied, and scan enable and clock from their
# ports through buffers and inverter pairs only (no clock gate).
proc check_spares {positions_file clock_port enable_port} {
  set block [ord::get_db_block]
  set faults {}
  set channel [open $positions_file]
  set recorded {}
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set recorded [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set present {}
  foreach inst [spare_insts] {
    dict set present [$inst getName] $inst
  }
  dict for {name record} $recorded {
    if {![dict exists $present $name]} {
      lappend faults "$name is gone"
      continue
    }
    set inst [dict get $present $name]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $record} {
      lappend faults "$name is $now, was $record"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  dict for {name inst} $present {
    if {![dict exists $recorded $name]} {
      lappend faults "$name is not a recorded spare"
    }
  }
  set recipe {}
  foreach {role master inputs} $::spare_recipe {
    dict set recipe $role $inputs
  }
  dict for {name inst} $present {
    if {![regexp {^spare_(.+)_([a-z0-9]+)$} $name -> cluster role] || ![dict exists $recipe $role]} {
      lappend faults "$name has no role of the recipe"
      continue
    }
    foreach {pin tie} [dict get $recipe $role] {
      if {$pin eq "SI"} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_$tie"} {
        lappend faults "$name/$pin is not on spare_${cluster}_$tie"
      }
    }
    if {[string match flop* $role]} {
      if {![spare_reaches_port [$inst findITerm $::spare_enable_pin] $enable_port]} {
        lappend faults "$name/$::spare_enable_pin does not reach $enable_port through buffers and inverter pairs"
      }
      if {![spare_reaches_port [$inst findITerm $::spare_clock_pin] $clock_port]} {
        lappend faults "$name/$::spare_clock_pin does not reach $clock_port through buffers and inverter pairs"
      }
    } elseif {$role ni {tielo tiehi}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend faults "$name/[[$iterm getMTerm] getName] is connected"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts "spares: [join [lrange $faults 0 19] "\nspares: "]"
    error "spare check: [llength $faults] faults"
  }
  puts "spare check: [dict size $present] spares as placed, complete and connected"
}

# Whether a pin's net reaches an input port through one-input buffers and inverters, in its own polarity.
proc spare_reaches_port {iterm port} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
