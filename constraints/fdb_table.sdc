# MODE
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "fdb_table.sdc: unknown mode $mode"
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

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode: scan_en is low, so the flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan shift: scan_en is high, so the flops take scan data and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without drivers, since the view writer adds the driver's delay to every arc.
if {!([info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays outside the partition in ps, counted from the mean clock arrival at its registers.
# The budget record in the documentation derives each figure.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  set north_in_max 400          ;# top budget 355, top port buffer and wire 45
  set north_out_max 540         ;# top budget 400, top wire, port buffer and hold buffers 140
  set south_out_max 540
  set spine_in_max 400          ;# one hop across the top, outer context
  set spine_out_max 350
  set reset_max 200             ;# spine reset register across the inner partition, outer context
  set scan_max 450             ;# release 1.1 flat figures up to 379 (scan out), plus margin
} else {
  set north_in_max 4545
  set north_out_max 4640
  set south_out_max 4640
  set spine_in_max 4500
  set spine_out_max 4500
  set reset_max 4500
  set scan_max 5000             ;# top budget 4500, chain wires across the top 500
}
set spine_in_min 0              ;# inner context, spine register at the pins
set spine_out_min -40           ;# inner context, spine register hold and skew

# North edge: lookups in, slot announcement out
set lookup [get_ports {lkp_valid lkp_learn lkp_mac* lkp_fid* lkp_port*}]
set_input_delay {*}$outside -max $north_in_max $lookup
set_input_delay {*}$outside -min 0 $lookup
set_output_delay {*}$outside -max $north_out_max [get_ports lkp_ready]
set_output_delay {*}$outside -min 0 [get_ports lkp_ready]

# South edge: results out
set_output_delay {*}$outside -max $south_out_max [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Spine edge: learn requests and status out, broadcasts and ready in
set spine_in [get_ports {lrn_ready wb_*}]
set_input_delay {*}$outside -max $spine_in_max $spine_in
set_input_delay {*}$outside -min $spine_in_min $spine_in
set spine_out [get_ports {lrn_valid lrn_op* lrn_mac* lrn_fid* lrn_port* lrn_index* lrn_occ* lrn_table* sts_*}]
set_output_delay {*}$outside -max $spine_out_max $spine_out
set_output_delay {*}$outside -min $spine_out_min $spine_out

# Reset from the spine, which reaches every register through its synchronous reset
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min $spine_in_min [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $scan_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
