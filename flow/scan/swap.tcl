# SCAN FLOP SWAP
# Each plain rising-edge flop takes its scan twin under the same name, so that registers still pair by
# name with the RTL. The twins store and drive QN like the plain cells, so the function does not change.

set scan_twins {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}

# Instance paths of the modules that keep their flops out of the chains, read from the netlist.
proc excluded_paths {netlist modules} {
  set paths {}
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach module $modules {
    foreach {match path} [regexp -all -inline -line "^\\s*${module}\\S*\\s+(\\S+)\\s*\\(" $text] {
      lappend paths [string trimleft $path "\\"]
    }
  }
  return $paths
}

proc scan_twin_of {master_name} {
  foreach {plain twin} $::scan_twins {
    if {[string match "${plain}*" $master_name]} {
      return $twin[string range $master_name [string length $plain] end]
    }
  }
  return ""
}

proc swap_scan_flops {enable_port excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin_of [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach path $excluded {
      if {[string first "$path/" $name] == 0} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left out of chains"
}
