source [file dirname [info script]]/setup.tcl
source $flow_dir/scan/stitch.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}

place_and_stitch 0.62 $scan_chains
report_stage place

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [stage_path place.v]
save_stage place
