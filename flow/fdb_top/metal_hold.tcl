source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/metal_eco.tcl

set touched [read_names [stage_path metal.touched]]
set moved [read_names [stage_path metal.moved]]
set forced [expr {[info exists ::env(FLOW_METAL_HOLD)] && $::env(FLOW_METAL_HOLD) eq "1"}]

if {[llength $moved] == 0 && !$forced} {
  # Copied by channel, since a file copy keeps the old date and make would take the copy as stale.
  set routed [open [stage_path metal_routed.def]]
  set copy [open [stage_path metal.def] w]
  fcopy $routed $copy
  close $routed
  close $copy
  puts "metal: the router moved no other net, so its wires stand"
} else {
  # SCRATCH SESSION
  # Every net outside the change is held as special wiring, the touched nets are routed among them,
  # and their wiring alone goes into the patched DEF, whose other nets keep the start's wires.
  read_technology SS
  read_def [stage_path metal_patched.def]
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set held_names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $skip [$net getName]]} {
      lappend held_names [$net getName]
    }
  }
  puts "metal: [hold_as_special $held_names] nets held as special wiring, [llength $moved] of them moved\
    by the router"
  set_routing_layers -signal M2-M4 -clock M2-M4
  global_route -verbose
  detailed_route -output_drc [stage_path metal_hold.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M4 \
    -verbose 1
  write_def [stage_path metal_hold.def]
  set spliced [splice_nets [stage_path metal_patched.def] [stage_path metal_hold.def] $touched [stage_path metal.def]]
  puts "metal: wires of $spliced nets spliced into the patched DEF"
}
