source [file dirname [info script]]/setup.tcl
source $flow_dir/scan/stitch.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

# BAND PASSAGE
# The band between the SRAM rows is the one east-west passage on M2 and M4, and its mouth at the last
# destination SRAM overflowed in global routing: the learn queue's registers, pulled west by their key
# compares, sat there, and its key buses crossed it. A soft blockage over the mouth, from the SRAM's
# west halo to 2.5 um east of it, keeps cells out and the queue east.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set last_dest [lindex [lsort -command compare_east [macros_of $dest_master]] end]
set first_key [lindex [macros_of $key_master] 0]
set dest_box [$last_dest getBBox]
block_placement [list [expr {[$dest_box xMin] / double($dbu) - $macro_halo}] [expr {[$dest_box yMax] / double($dbu)}] \
  [expr {[$dest_box xMax] / double($dbu) + $passage_reach}] [expr {[[$first_key getBBox] yMin] / double($dbu)}]]

place_and_stitch 0.62 $scan_chains
report_stage place

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [stage_path place.v]
save_stage place
