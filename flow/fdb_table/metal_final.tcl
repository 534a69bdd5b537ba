source [file dirname [info script]]/setup.tcl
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
set corners {SS FF}
read_corners $corners
read_def [stage_path metal.def]
set_wire_values
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_db [stage_path metal.odb]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path metal.v]

# ROUTER CHECK
drt::check_drc -output_file [stage_path metal.drc.rpt]

# EXTRACTED TIMING
extract_corners $corners [stage_path metal.spef]
report_closing metal
report_spares_in_use [stage_path metal.spares.rpt]
