source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl

read_technology_corners
read_db [stage_path place.odb]
read_sdc $::env(FLOW_SDC)
set_wire_values
set_grid_layer_values
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# REPAIR SETTINGS
quiet_block_repairs

# PORT BUFFERS
# The lookup and result ports would otherwise connect straight to partition pins, and every
# switching port needs a cell of the top at it.
buffer_ports -inputs -outputs
buffer_bare_inputs {clk clk_mgmt scan_en}
detailed_placement

# SCAN ENABLE
# Case analysis holds the scan enable in both modes, which keeps repairs off its nets, while sign-off
# still holds the scan flops' SE pins to their slew limit. The constraints are read again after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# The partitions' clock pins count with the insertion delay of their timing views, so the spine's
# registers are balanced to the partitions' registers, not to their pins. The tree takes the
# partitions' LVT buffers, so that its delay scales with theirs from the slow to the fast corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30 -max_slew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# PARTITION CLOCK PINS
# After routing, the partitions' registers clocked 21 to 32 ps ahead of the spine's mean, against
# the 30 ps window that the port budgets allow. One buffer at each partition's clock pin moves
# them later by about one buffer delay.
foreach pipe {0 1 2 3} {
  set pin [get_pins u_pipe$pipe/clk]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -buffer_name clock_pipe$pipe -net_name clock_pipe$pipe
}

# REPAIR AFTER THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_hold_sparing_port_chains 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_balance [stage_path cts.clock.rpt]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [stage_path cts.v]
save_stage cts
