# CHAIN STITCHING
# Flops are split by the clock port that reaches them, then into the chains of that clock with lengths
# that differ by one at most, by a serpentine order over the placement.

proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend groups [clock_port_of [$inst findITerm CLK]] $inst
  }
  return $groups
}

# Columns as wide as a chain's share of the core, each walked up and down in bands of rows.
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 10.0]
  set groups [scan_flops_by_clock]
  set report {}
  dict for {clock ports} $chains {
    if {![dict exists $groups $clock]} {
      error "scan: no flop on clock $clock"
    }
    set flops [lsort -command compare_x [dict get $groups $clock]]
    set count [llength $ports]
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
      set members [serpentine_order [lrange $flops $start [expr {$start + $length - 1}]] $band]
      incr start $length
      lassign [lindex $ports $chain] in_port out_port
      connect_chain $members $in_port $out_port
      lappend report "$in_port -> $out_port on $clock: $length flops"
    }
    dict unset groups $clock
  }
  dict for {clock flops} $groups {
    error "scan: [llength $flops] flops on clock '$clock' have no chain"
  }
  puts "scan: [join $report "\nscan: "]"
  return $report
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc connect_chain {members in_port out_port} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $si disconnect
    $si connect $previous
    $inst setDoNotTouch $fixed
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port moves onto the last flop's net, and its old tie cell goes. Where that net already
  # drives a port, a buffer keeps the two ports apart.
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${out_port}_buffer"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${out_port}_net"]
    [$buffer findITerm Y] connect $previous
  }
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} {
    return
  }
  set iterms [$old_net getITerms]
  if {[llength $iterms] == 1} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
    return
  }

  # A constant net that still feeds other cells keeps the port's name, which the netlist writer then
  # changes while SPEF keeps it, so the two files no longer agree. It is renamed here.
  $old_net rename "[string map {[ _ ] {}} $out_port]_constant"
}
