source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl

load_clocked_stage route
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_margin 3
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# EXTRACTED TIMING
extract_despite_faults $rules
write_spef [stage_path route.spef]
read_spef [stage_path route.spef]
report_corners eco_before

# ECO ROUND
# Only the limits of the libraries and constraints count here: the slew and capacitance repair runs
# where one of them is broken.
global_route -start_incremental
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
repair_timing -setup -skip_pin_swap
repair_hold_sparing_port_chains $hold_margin
buffer_bare_inputs {clk clk_mgmt scan_en}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path eco.congestion.rpt]
detailed_route -output_drc [stage_path eco.drc.rpt] -verbose 1

# FILLERS
# Plain fillers of every threshold flavour, so that each gap takes the implant of its neighbours. Decap
# cells placed after routing can break spacing to the M1 wires.
filler_placement $fillers
global_connect
check_placement -verbose
save_stage eco

# The database is written first, since extraction drops the router's patches.
extract_despite_faults $rules
write_spef [stage_path eco.spef]
read_spef [stage_path eco.spef]
report_corners eco
