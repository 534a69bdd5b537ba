source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

set corners {SS FF}
load_built_stage eco $corners

# SPARES
check_spares [stage_path spares.positions] clk $scan_enable

# HAND-OFF DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path final.v]

# ROUTER CHECK
drt::check_drc -output_file [stage_path final.drc.rpt]

# EXTRACTED TIMING
extract_corners $corners [stage_path final.spef]
report_port_registers [stage_path final.port_registers.rpt] 30
report_closing final
report_input_slacks [stage_path final.input_slack.rpt] SS
