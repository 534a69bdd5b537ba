source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl

load_clocked_stage eco

# SPARES
check_spares [stage_path spares.positions] clk $scan_enable

# The database and its DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path final.v]

# PARASITICS AND TIMING
# The kit has one set of extraction rules, so both corners read the same file.
extract_despite_faults $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path final.spef]
read_spef [stage_path final.spef]
report_corners final
report_clock_balance [stage_path final.clock.rpt]
report_check_types -min_pulse_width -violators > [stage_path final.pulse.rpt]
