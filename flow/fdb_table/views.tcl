source [file dirname [info script]]/setup.tcl

# One corner a session, so that no view takes another corner's delays.
set corner $::env(FLOW_CORNER)
read_technology $corner
read_db [stage_path place.odb]
read_sdc $::env(FLOW_SDC)
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner [stage_path ${design}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [stage_path $design.lef]
}
