source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
load_built_stage cts $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set hold_margin 8

# PINS
# The north and south pins on M5 were placed before the grid, and some sit on its straps or within
# the 0.072 um that the straps, being wider than 0.024 um, need from them. A moved pin keeps the
# floorplan's 0.192 um from its neighbours, so that the top can reach two of them side by side.
move_pins_off_straps M5 0.072 0.192 0.048 0.012

# DESTINATION CHANNEL
# The east pair's destination channel opens only into the corridors, and its cells crowd the pin
# access of both SRAMs. A trial may pad them, so that legalisation thins them out.
if {[info exists ::env(FLOW_PAD_DEST_CHANNEL)] && $::env(FLOW_PAD_DEST_CHANNEL)} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lrange [macros_of $dest_master] 2 3] dest2 dest3
  set west [[$dest2 getBBox] xMax]
  set east [[$dest3 getBBox] xMin]
  set south [[$dest2 getBBox] yMin]
  set north [[$dest2 getBBox] yMax]
  set channel_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match clk* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
      lappend channel_cells [$inst getName]
    }
  }
  puts "grt: [llength $channel_cells] cells padded in the east destination channel"
  set_placement_padding -instances [get_cells $channel_cells] -left 1 -right 1
}
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
file delete -force [stage_path grt.congestion.rpt]
set iterations [expr {[info exists ::env(FLOW_GRT_ITERATIONS)] ? $::env(FLOW_GRT_ITERATIONS) : 50}]
set router_options {}
# A trial may go on with overflow left, to see whether the router closes it.
if {[info exists ::env(FLOW_GRT_ALLOW_CONGESTION)] && $::env(FLOW_GRT_ALLOW_CONGESTION)} {
  lappend router_options -allow_congestion
}
if {[info exists ::env(FLOW_GRT_CUGR)] && $::env(FLOW_GRT_CUGR)} {
  lappend router_options -use_cugr
}
global_route {*}$router_options -congestion_iterations $iterations -congestion_report_file [stage_path grt.congestion.rpt] -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design_with_scan_enable
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so the global routes are made again for the router.
global_route {*}$router_options -congestion_iterations $iterations -congestion_report_file [stage_path grt.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_closing grt
save_stage grt
