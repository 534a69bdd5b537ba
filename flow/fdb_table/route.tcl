source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
load_built_stage cts $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set hold_margin 8
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# PINS
# The north and south pins on M5 were placed before the grid, and some sit on its straps or within
# the 0.072 um that the straps, being wider than 0.024 um, need from them. A moved pin keeps the
# floorplan's 0.192 um from its neighbours, so that the top can reach two of them side by side.
move_pins_off_straps M5 0.072 0.192 0.048 0.012

# CROWDED CORNERS
# Wires between the east destination channel and the logic east of it turn round the two east corners
# of the last destination SRAM, one through the strip under the SRAM row and one into the band, and the
# router could not close them among the cells packed there. The logic cells at both corners get
# padding, which leaves room for the turns. The clock buffers stay where the tree put them, and the
# strip keeps its capacity: with it cut, a launching register came 58 ps late and setup failed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passage_east 0
set passage_south 0
set passage_north 0
foreach inst [macros_of $dest_master] {
  set box [$inst getBBox]
  set passage_east [expr {max($passage_east, [$box xMax] / double($dbu) + $macro_halo)}]
  set passage_south [expr {max($passage_south, [$box yMin] / double($dbu))}]
  set passage_north [expr {max($passage_north, [$box yMax] / double($dbu))}]
}
set corner_windows [list \
  [list [expr {$passage_east - 4}] 0 [expr {$passage_east + 6}] [expr {$passage_south + 4}]] \
  [list [expr {$passage_east - 6}] [expr {$passage_north - 2}] [expr {$passage_east + 6}] [expr {$passage_north + 12}]]]
set corner_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
      [string match clk* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  foreach window $corner_windows {
    lassign $window x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend corner_cells [$inst getName]
      break
    }
  }
}
puts "route: [llength $corner_cells] cells padded at the crowded corners"
set_placement_padding -instances [get_cells $corner_cells] -left 2 -right 2
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
file delete -force [stage_path route.congestion.rpt]
global_route -congestion_report_file [stage_path route.congestion.rpt] -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design_with_scan_enable
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so the global routes are made again for the router.
global_route -congestion_report_file [stage_path route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_closing route_global

# DETAILED ROUTE
detailed_route -output_drc [stage_path route.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1

# FILLER
filler_placement $fillers
global_connect
check_placement -verbose
save_stage route

# EXTRACTED TIMING
extract_corners $corners [stage_path route.spef]
report_closing route
