set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage place
check_endpoints
check_macros
check_supplies
puts "checks: constraints, macros and supplies hold"
