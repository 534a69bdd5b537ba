source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl
source $flow_dir/lib/closing.tcl
source $flow_dir/lib/metal_eco.tcl

# ROUTED TOP
# Release 2.2's database, with its extracted wires for the timing before the change.
set start $::env(FLOW_START)
read_technology_corners
read_db $start.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
set_grid_layer_values
read_spef $start.spef
report_corners metal_before

# CHANGE
# Fillers stay, since a metal-only change keeps every cell where it is. The new wires keep to M2 to M4,
# below the grid's M5 and M6 straps; the nets that the change touches lose their old wires on every layer.
set metal_layers M2-M4
set wires_before [wire_signatures]
set nets_before [net_signatures]
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -start_incremental
source [file dirname [info script]]/metal_fix.tcl
set touched [destroy_touched_wires $nets_before]
write_names [stage_path metal.touched] $touched
puts "metal: [llength $touched] nets lose their wires: [join $touched {, }]"
write_def [stage_path metal_patched.def]

# ROUTE
global_route -end_incremental -verbose
detailed_route -output_drc [stage_path metal_route.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M4 \
  -verbose 1
write_def [stage_path metal_routed.def]

# MOVED WIRES
set moved [moved_wires $wires_before $touched]
write_names [stage_path metal.moved] $moved
puts "metal: the router moved the wires of [llength $moved] nets it was not asked to route\
  [join [lrange $moved 0 19] {, }]"
