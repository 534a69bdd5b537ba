source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
read_corners $corners
read_db [stage_path place.odb]
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is a third of the platform's default. The skew
# bound keeps every port register well inside the 30 ps window around the mean arrival.
set_wire_rc -clock -layer M5
set srams [detach_sram_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -apply_ndr none
attach_sram_clocks $srams BUFx6f_ASAP7_75t_L 2
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_port_registers [stage_path cts.port_registers.rpt] 30

# REPAIR
# Flat timing at the top reads hold inside the partition 4 to 6 ps worse than the partition alone, so
# hold is repaired to a margin.
set hold_margin 8
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_port_registers [stage_path cts.port_registers.rpt] 30
report_closing cts

save_stage cts
