source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
load_built_stage grt $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# DETAILED ROUTE
# The global routes are made again from the saved database, which keeps no guides.
set router_options {}
if {[info exists ::env(FLOW_GRT_ALLOW_CONGESTION)] && $::env(FLOW_GRT_ALLOW_CONGESTION)} {
  lappend router_options -allow_congestion
}
global_route {*}$router_options -verbose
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
