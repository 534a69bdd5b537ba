# METAL-ONLY CHANGES
# Edits that use the spare cells where they stand. No cell is added, moved, resized or removed: only
# connections change, and only the nets whose pins changed are routed again.

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

# Function of a master by its name: NAND2x1p5_ASAP7_75t_L gives NAND2, BUFx6f_ASAP7_75t_R gives BUF.
proc cell_function {master_name} {
  if {![regexp {^([A-Z0-9]+)x} $master_name -> function]} {
    error "metal: no function in the master name $master_name"
  }
  return $function
}

proc signal_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc output_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc um_point {inst} {
  set box [$inst getBBox]
  return [format "(%.3f, %.3f)" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The database refuses to connect or disconnect a dont_touch cell or net. The mark is lifted from the
# given objects for the script and set again after it, also when the script fails.
proc with_touch_lifted {objects script} {
  set held {}
  foreach object [lsort -unique $objects] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  catch {uplevel 1 $script} result options
  foreach object $held {
    $object setDoNotTouch 1
  }
  return -options $options $result
}

# A spare must still be as the floorplan left it: outputs open and inputs on its cluster's tie nets.
proc check_unused_spare {spare} {
  if {![regexp {^spare_(.+)_[a-z0-9]+$} [$spare getName] -> cluster]} {
    error "metal: [$spare getName] is not a spare"
  }
  foreach pin [signal_pins $spare] {
    set net [[$spare findITerm $pin] getNet]
    if {$pin in [output_pins $spare]} {
      if {$net ne "NULL"} {
        error "metal: [$spare getName]/$pin is already on [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
      error "metal: [$spare getName]/$pin is not on a tie net of cluster $cluster"
    }
  }
  return $cluster
}

# SPARE IN PLACE OF A GATE
# The spare takes the gate's net on every pin, and the gate takes the spare's tie nets in return, so
# the gate's inputs end on the cluster's tie nets and its output is left open. The gate then gets
# dont_touch like a spare, which keeps later repairs from sizing or removing it.
proc use_spare {gate_name spare_name} {
  set gate [find_cell $gate_name]
  set spare [find_cell $spare_name]
  set function [cell_function [[$gate getMaster] getName]]
  if {$function ne [cell_function [[$spare getMaster] getName]]} {
    error "metal: $spare_name ([[$spare getMaster] getName]) is no $function"
  }
  set pins [signal_pins $spare]
  if {$pins ne [signal_pins $gate]} {
    error "metal: $gate_name has pins [signal_pins $gate], $spare_name has $pins"
  }
  check_unused_spare $spare

  set swaps {}
  set nets {}
  foreach pin $pins {
    set gate_net [[$gate findITerm $pin] getNet]
    set spare_net [[$spare findITerm $pin] getNet]
    lappend swaps $pin $gate_net $spare_net
    lappend nets $gate_net $spare_net
  }
  with_touch_lifted [concat $gate $spare $nets] {
    foreach {pin gate_net spare_net} $swaps {
      [$gate findITerm $pin] disconnect
      [$spare findITerm $pin] disconnect
    }
    foreach {pin gate_net spare_net} $swaps {
      if {$gate_net ne "NULL"} {
        [$spare findITerm $pin] connect $gate_net
      }
      if {$spare_net ne "NULL"} {
        [$gate findITerm $pin] connect $spare_net
      }
    }
  }
  $gate setDoNotTouch 1

  set moved [lmap {pin gate_net spare_net} $swaps {expr {$gate_net eq "NULL" ? [continue] : "$pin [$gate_net getName]"}}]
  puts "metal: $spare_name [um_point $spare] takes the pins of $gate_name [um_point $gate]: [join $moved {, }]"
}

# SPARE BUFFER ON A NET
# The buffer's input joins the net and the given loads (INSTANCE/PIN) move to a new net on its output.
proc redrive_with_spare {net_name buffer_name loads new_net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  if {[$block findNet $new_net_name] ne "NULL"} {
    error "metal: net $new_net_name exists already"
  }
  set buffer [find_cell $buffer_name]
  if {[cell_function [[$buffer getMaster] getName]] ne "BUF"} {
    error "metal: $buffer_name is no buffer"
  }
  check_unused_spare $buffer
  set output [lindex [output_pins $buffer] 0]
  set input [lindex [lmap pin [signal_pins $buffer] {expr {$pin eq $output ? [continue] : $pin}}] 0]
  set tie [[$buffer findITerm $input] getNet]

  set iterms {}
  foreach load $loads {
    set inst [find_cell [file dirname $load]]
    set iterm [$inst findITerm [file tail $load]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net || [$iterm isOutputSignal]} {
      error "metal: $load is no load of $net_name"
    }
    lappend iterms $iterm
  }
  if {[llength $iterms] == 0} {
    error "metal: no load of $net_name to move"
  }

  set new_net [odb::dbNet_create $block $new_net_name]
  with_touch_lifted [concat $buffer $net $tie [lmap iterm $iterms {$iterm getInst}]] {
    [$buffer findITerm $input] disconnect
    [$buffer findITerm $input] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm $output] connect $new_net
  }
  puts "metal: $buffer_name [um_point $buffer] drives [llength $iterms] loads of $net_name on $new_net_name:\
    [join $loads {, }]"
}

# SPARE ON NEW NETS
# Connects the named pins of an unused spare; a net that does not exist yet is created. Inputs left out
# stay on the cluster's tie nets. A spare flip-flop keeps its clock, scan enable and scan input, and only
# its D input may leave the tie net.
proc connect_spare {spare_name connections} {
  set block [ord::get_db_block]
  set spare [find_cell $spare_name]
  if {[string match *_flop* $spare_name]} {
    if {[dict keys $connections] ne {D}} {
      error "metal: only D of the spare flip-flop $spare_name may change"
    }
    regexp {^spare_(.+)_flop[0-9]+$} $spare_name -> cluster
    set net [[$spare findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_lo"} {
      error "metal: $spare_name/D is not on its cluster's tie net"
    }
  } else {
    check_unused_spare $spare
  }
  set objects [list $spare]
  set wiring {}
  dict for {pin name} $connections {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $spare_name has no pin $pin"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    lappend objects $net [$iterm getNet]
    lappend wiring $iterm $net
  }
  with_touch_lifted $objects {
    foreach {iterm net} $wiring {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
  puts "metal: $spare_name [um_point $spare]: [join [lmap {pin name} $connections {expr {"$pin $name"}}] {, }]"
}

# A cell's input pin moves to another net.
proc move_pin {pin_name net_name} {
  set block [ord::get_db_block]
  set inst [find_cell [file dirname $pin_name]]
  set iterm [$inst findITerm [file tail $pin_name]]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    error "metal: $pin_name is no input pin"
  }
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  set old [$iterm getNet]
  with_touch_lifted [list $inst $net $old] {
    $iterm disconnect
    $iterm connect $net
  }
  puts "metal: $pin_name moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# ROUTING
# Nets whose pins changed, or that are new, lose their wires; the names are returned.
proc destroy_touched_wires {before} {
  set touched {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  return [lsort $touched]
}

# Each signal net's wiring as the sorted list of its shapes: layer or via, and box.
proc wire_signatures {} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  return $signatures
}

# Nets outside the list whose wiring differs from the signatures taken before.
proc moved_wires {before touched} {
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set moved {}
  dict for {name shapes} [wire_signatures] {
    if {[dict exists $skip $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
      lappend moved $name
    }
  }
  return [lsort $moved]
}

proc write_names {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

# HELD WIRES
# The router may move wires of nets that it was not asked to route. In a scratch session read from the
# DEF, every held net becomes special, with each of its shapes as a special wire, so that the router
# takes it as a fixed obstacle and routes only the others. The sign-off tool's notes on ECOs (closing,
# section ECOs) start such a session from the DEF because one read from the database crashed there.
proc hold_as_special {names} {
  set block [ord::get_db_block]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal: no net $name to hold"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# DEF SPLICE
# The NETS entries of a DEF by name, each from its '- NAME' line to the line that ends in ';'.
proc def_net_entries {file} {
  set channel [open $file]
  set entries [dict create]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$name eq ""} {
      if {![regexp {^\s*- (\S+)} $line -> name]} {
        close $channel
        error "metal: unread line in the NETS of $file: $line"
      }
      set text {}
    }
    lappend text $line
    if {[regexp {;\s*$} $line]} {
      dict set entries $name [join $text "\n"]
      set name ""
    }
  }
  close $channel
  if {!$inside} {
    error "metal: $file has no NETS"
  }
  return $entries
}

# A name as the DEF writes it, which escapes brackets that the database may hold bare.
proc def_name {entries name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[dict exists $entries $candidate]} {
      return $candidate
    }
  }
  return ""
}

# Nets outside the list whose DEF entry, pins and wiring, differs between the two files, or that only
# one of them has.
proc untouched_differences {start_file file touched} {
  set start [def_net_entries $start_file]
  set now [def_net_entries $file]
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
    dict set skip [string map {[ \\[ ] \\]} $name] 1
  }
  set differ {}
  dict for {name entry} $start {
    if {![dict exists $skip $name] && (![dict exists $now $name] || [dict get $now $name] ne $entry)} {
      lappend differ $name
    }
  }
  dict for {name entry} $now {
    if {![dict exists $skip $name] && ![dict exists $start $name]} {
      lappend differ $name
    }
  }
  return [lsort -unique $differ]
}

# Copies a DEF with the NETS entries of the given names taken from another DEF.
proc splice_nets {base_file routed_file names out_file} {
  set routed [def_net_entries $routed_file]
  set wanted [dict create]
  foreach name $names {
    set found [def_name $routed $name]
    if {$found eq ""} {
      error "metal: $routed_file has no net $name"
    }
    dict set wanted $found 1
  }
  set in [open $base_file]
  set out [open $out_file w]
  set inside 0
  set replacing 0
  set spliced 0
  while {[gets $in line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      puts $out $line
      continue
    }
    if {[string match "END NETS*" $line]} {
      set inside 0
      puts $out $line
      continue
    }
    if {!$replacing && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $wanted $name]} {
      puts $out [dict get $routed $name]
      set replacing 1
      incr spliced
    }
    if {$replacing} {
      if {[regexp {;\s*$} $line]} {
        set replacing 0
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$spliced != [llength $names]} {
    error "metal: spliced $spliced of [llength $names] nets into $out_file"
  }
  return $spliced
}

# SPARES AFTER A CHANGE
# Every recorded spare keeps its master, place and orientation, and stays fixed. The spares that the
# change names have their outputs (or a flip-flop its D input) on the change's nets; every other spare
# is as the floorplan left it. Flip-flops keep their clock and scan enable from the ports.
proc check_spares_after_change {positions_file used clock_port enable_port} {
  set faults {}
  set channel [open $positions_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    set name [lindex $line 0]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [lrange $line 1 end] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is $now [$inst getPlacementStatus], was [lrange $line 1 end] FIRM"
    }
    if {[regexp {_(tielo|tiehi)$} $name]} {
      continue
    }
    set flop [regexp {_flop[0-9]+$} $name]
    if {$flop} {
      regexp {^spare_(.+)_flop[0-9]+$} $name -> cluster
      set on_tie [expr {[[$inst findITerm D] getNet] ne "NULL" && [[[$inst findITerm D] getNet] getName] eq "spare_${cluster}_lo"}]
      if {$on_tie == ($name in $used)} {
        lappend faults "$name/D is [expr {$on_tie ? {still} : {no longer}}] on its tie net"
      }
      if {![spare_reaches_port [$inst findITerm $::spare_clock_pin] $clock_port] ||
          ![spare_reaches_port [$inst findITerm $::spare_enable_pin] $enable_port]} {
        lappend faults "$name lost its clock or scan enable"
      }
    } elseif {$name in $used} {
      if {[[$inst findITerm [lindex [output_pins $inst] 0]] getNet] eq "NULL"} {
        lappend faults "$name is named by the change but drives nothing"
      }
    } elseif {[catch {check_unused_spare $inst} message]} {
      lappend faults $message
    }
  }
  close $channel
  foreach name $used {
    if {[[ord::get_db_block] findInst $name] eq "NULL" || ![string match spare_* $name]} {
      lappend faults "$name, named by the change, is no spare"
    }
  }
  if {[llength $faults]} {
    puts "spares: [join [lrange $faults 0 19] "\nspares: "]"
    error "spare check after the change: [llength $faults] faults"
  }
  puts "spare check: every spare as placed, [llength $used] of them used by the change"
}

# REPORTS
# Output pins of the logic spares that drive a net, tie cells and flip-flops aside.
proc spare_pins_in_use {} {
  set pins {}
  foreach inst [spare_insts] {
    if {[regexp {_(tielo|tiehi|flop[0-9]+)$} [$inst getName]]} {
      continue
    }
    foreach pin [output_pins $inst] {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend pins [$inst getName]/$pin
      }
    }
  }
  return $pins
}

# The worst setup and hold path through each spare in use, and a line of slacks for each in the log.
proc report_spares_in_use {file} {
  set channel [open $file w]
  close $channel
  foreach pin [spare_pins_in_use] {
    report_checks -through [get_pins $pin] -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -through [get_pins $pin] -path_delay min -fields {slew cap fanout} -digits 1 >> $file
    puts [format "metal: %s setup slack %.1f, hold slack %.1f" $pin \
      [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
  }
}
