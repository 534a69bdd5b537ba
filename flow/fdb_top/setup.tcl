set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl
set_thread_count $::env(FLOW_THREADS)

set design fdb_top

# OUTLINE
# Held at release 2.1's die (um), which the chip reserves for the block.
set held_die {452.736 151.200}

# BAND
set partition_master fdb_table
set partitions {u_pipe0 R0 u_pipe1 R0 u_pipe2 MY u_pipe3 MY}
set repeater_channel 6.0
set port_band 2.16                  ;# eight rows above and below the partitions, six of them for port buffers
set margin 2.16
set macro_halo 0.0
set macro_pin_sides [list $partition_master east]
set plain_channel_limit 12.0
set macro_orientations [list $partition_master {R0 R0 MY MY}]

# SPINE
# The learn path (input, check and broadcast registers and the logic between them) must fit beside the
# partitions' spine pins in the south part of the band; the rest of the spine fills its north end.
set learn_path_modules {u_spine.u_intake u_spine.u_check u_spine.u_grant}
set partition_spine_ports {lrn_* wb_* sts_*}
set learn_path_density 0.70
set spine_density 0.50

# ROUTING
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set expected_top_signal_layer M7
set expected_grid_layers {M1 M2 M5 M6 M8 M9}

# PINS
set north_ports {pipe*_lkp_* mgmt_* clk_mgmt rst_mgmt_n}
set south_ports {pipe*_res_* clk rst_n scan_*}
set east_ports {}
set west_ports {}

# SPARE CELLS
# No function cell farther than 20 um from a complete cluster; the grid is drawn for 19 um to the
# cluster's centre.
set spare_reach 19.0
set row_halo_x 2.0
set row_halo_y 0.54

# SCAN
set scan_chains {
  clk {{scan_in[16] scan_out[16]}}
  clk_mgmt {{scan_in[17] scan_out[17]}}
}
set scan_enable scan_en
set scan_excluded_modules {fdb_sync fdb_reset_sync}
