source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl
source $flow_dir/lib/metal_eco.tcl

# ROUTED PARTITION
set corners {SS FF}
set start $::env(FLOW_START)
read_corners $corners
read_db $start.odb
set_wire_values
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $corners $start.spef
set_routing_layers -signal $signal_layers -clock $signal_layers
report_closing metal_before

# CHANGE
# Fillers stay, since a metal-only change keeps every cell where it is.
set wires_before [wire_signatures]
set nets_before [net_signatures]
global_route -start_incremental
source [file dirname [info script]]/metal_fix.tcl
set touched [destroy_touched_wires $nets_before]
write_names [stage_path metal.touched] $touched
puts "metal: [llength $touched] nets lose their wires: [join $touched {, }]"
write_def [stage_path metal_patched.def]

# ROUTE
global_route -end_incremental
detailed_route -output_drc [stage_path metal_route.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1
write_def [stage_path metal_routed.def]

# MOVED WIRES
# Every other net's wiring is compared with the start's, shape by shape.
set moved [moved_wires $wires_before $touched]
write_names [stage_path metal.moved] $moved
puts "metal: the router moved the wires of [llength $moved] nets it was not asked to route\
  [join [lrange $moved 0 19] {, }]"
