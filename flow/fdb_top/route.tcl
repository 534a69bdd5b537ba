source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl

load_clocked_stage cts
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# GLOBAL ROUTE
# The partitions block M1 to M5 in their abstracts, so nets cross them on M6 and M7 only. No overflow
# is accepted.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [stage_path route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin -0.001
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path route.congestion.rpt]
estimate_parasitics -global_routing
report_corners global_repair

# DETAILED ROUTE
detailed_route -output_drc [stage_path route.drc.rpt] -verbose 1
save_stage route
