source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
load_built_stage route $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set hold_margin 5
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# EXTRACTED TIMING
read_corner_parasitics $corners [stage_path route.spef]
report_closing eco_before
set faults [routed_faults [stage_path route.drc.rpt]]
set bare [bare_ports]
puts "eco: before the round, $faults, ports without a buffer [llength $bare]"

if {[dict get $faults setup] < 0 || [dict get $faults hold] < 0 || [dict get $faults slew] > 0 ||
    [dict get $faults capacitance] > 0 || [dict get $faults markers] > 0 || [llength $bare] > 0} {
  # ECO ROUND
  # Cells that the repairs leave alone are locked while the new and resized ones are legalized, so
  # that the router only redoes the nets whose pins changed or moved. The router goes on from the
  # wires as they stand, which also gives markers that the route stage left another try.
  remove_fillers
  set cells_before [cell_signatures]
  set nets_before [net_signatures]
  global_route -start_incremental
  buffer_ports $bare BUFx2_ASAP7_75t_R
  repair_design_with_scan_enable
  if {[dict get $faults setup] < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  set locked [lock_unchanged_cells $cells_before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [destroy_changed_wires $nets_before]
  puts "eco: [llength $locked] cells held, wires of $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [stage_path eco.drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 \
    -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  save_stage eco

  extract_corners $corners [stage_path eco.spef]
  puts "eco: after the round, [routed_faults]"
} else {
  save_stage eco
  file copy -force [stage_path route.spef] [stage_path eco.spef]
}
report_closing eco
