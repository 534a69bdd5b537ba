# MODE
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "fdb_top.sdc: unknown mode $mode"
}

# CORE CLOCK
if {$mode eq "func"} {
  set period 800
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MANAGEMENT CLOCK
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 25 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 10 [get_clocks clk_mgmt]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode: scan_en is low, so the flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan shift: scan_en is high, so the flops take scan data and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {mgmt_ack mgmt_rdata* mgmt_error}]

# PORT BUDGETS
# Delays outside the block in ps, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival clk_mgmt]

if {$mode eq "func"} {
  set lookup_max 355
  set result_max 400
  set scan_max 100
} else {
  set lookup_max 4500
  set result_max 4500
  set scan_max 4500
}

# Lookups in and slot announcements out, north edge of each pipe
set lookup [get_ports {pipe*_lkp_valid pipe*_lkp_learn pipe*_lkp_mac* pipe*_lkp_fid* pipe*_lkp_port*}]
set_input_delay {*}$core -max $lookup_max $lookup
set_input_delay {*}$core -min 0 $lookup
set_output_delay {*}$core -max $result_max [get_ports pipe*_lkp_ready]
set_output_delay {*}$core -min 0 [get_ports pipe*_lkp_ready]

# Results out, south edge of each pipe
set_output_delay {*}$core -max $result_max [get_ports pipe*_res_*]
set_output_delay {*}$core -min 0 [get_ports pipe*_res_*]

# Management port
set_input_delay {*}$management -max 4500 [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_input_delay {*}$management -min 0 [get_ports {mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
set_output_delay {*}$management -max 4500 [get_ports {mgmt_ack mgmt_rdata* mgmt_error}]
set_output_delay {*}$management -min 0 [get_ports {mgmt_ack mgmt_rdata* mgmt_error}]

# Scan chains: 0 to 15 through the pipes and 16 through the spine on clk, 17 on clk_mgmt
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_max [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_max [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$management -max $scan_max [get_ports {scan_in[17]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$management -max $scan_max [get_ports {scan_out[17]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[17]}]

# ASYNCHRONOUS RESETS
# rst_n clears the core reset synchronizer at once, so its path is bounded to one core period.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
# rst_n is released through that synchronizer, which stands in for a removal check.
set_false_path -hold -from [get_ports rst_n]

# rst_mgmt_n clears the management reset synchronizer at once, so its path is bounded to one core period.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_mgmt_n]
# rst_mgmt_n is released through that synchronizer, which stands in for a removal check.
set_false_path -hold -from [get_ports rst_mgmt_n]

# MANAGEMENT CROSSING
# Paths into the core end at a synchronizer (request, reset) or at a command field that the management
# side holds while the synchronized request crosses, so each is bounded to one core period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_mgmt] -to [get_clocks clk]
# The core samples the fields only after the synchronized request, so no hold check applies.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk]

# Paths out of the core end at a synchronizer (acknowledge, busy, reset) or at the response register,
# which the core holds while the synchronized acknowledge crosses, so each is bounded to one core period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks clk_mgmt]
# The management side copies the response only after the synchronized acknowledge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_mgmt]
