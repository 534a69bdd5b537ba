source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl
source $flow_dir/lib/closing.tcl
source $flow_dir/lib/metal_eco.tcl

# UNTOUCHED NETS
set touched [read_names [stage_path metal.touched]]
set differ [untouched_differences $::env(FLOW_START).def [stage_path metal.def] $touched]
if {[llength $differ] > 0} {
  error "metal: [llength $differ] nets outside the change differ from the start: [join [lrange $differ 0 19] {, }]"
}
puts "metal: every net but the [llength $touched] touched has the start's wires"

# DATABASE
read_technology_corners
read_def [stage_path metal.def]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
set_grid_layer_values

# SPARES
# The spares in use are those that the change connects, read from its script.
set used {}
set channel [open [file dirname [info script]]/metal_fix.tcl]
foreach {-> name} [regexp -all -inline -line {^connect_spare (spare_\S+)} [read $channel]] {
  lappend used $name
}
close $channel
check_spares_after_change $::env(FLOW_SPARE_POSITIONS) [lsort -unique $used] clk $scan_enable

# The DEF is the change's own, copied by channel, since the database writes its nets afresh.
write_db [stage_path final.odb]
set routed [open [stage_path metal.def]]
set copy [open [stage_path final.def] w]
fcopy $routed $copy
close $routed
close $copy
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path final.v]

# ROUTER CHECK
drt::check_drc -output_file [stage_path final.drc.rpt]

# PARASITICS AND TIMING
extract_despite_faults $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path final.spef]
read_spef [stage_path final.spef]
report_corners final
report_clock_balance [stage_path final.clock.rpt]
report_check_types -min_pulse_width -violators > [stage_path final.pulse.rpt]
report_spares_in_use [stage_path final.spares.rpt]
