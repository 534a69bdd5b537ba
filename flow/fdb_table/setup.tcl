set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl
set_thread_count $::env(FLOW_THREADS)

set design fdb_table

# OUTLINE
set target_utilisation 0.52
set aspect_ratio 1.4
set macro_halo 1.0
set least_key_channel 14.0
set least_band 10.0
set dest_channel 8.0

# MACROS
set key_master fakeram_256x128
set dest_master fakeram7_256x32
set macro_orientations [list $key_master {MY R0 MY R0} $dest_master {MY R0 MY R0}]
set macro_pin_sides [list $key_master west $dest_master west]
set plain_channel_limit 12.0

# ROUTING
set signal_layers M2-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set expected_top_signal_layer M5
set expected_grid_layers {M1 M2 M5}

# PINS
set north_ports {lkp_*}
set east_ports {clk rst_n lrn_* wb_* sts_* scan_*}
set south_ports {res_*}
set west_ports {}

# PLACEMENT
set passage_reach 2.5

# SPARE CELLS
# No function cell farther than 15 um from a complete cluster; the grid is drawn for 14 um to the
# cluster's centre, which leaves 1 um for its cells' spread about the site.
set spare_reach 14.0

# SCAN
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
}
set scan_enable scan_en
set scan_excluded_modules {fdb_sync fdb_reset_sync}
