source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/top_flow.tcl

# RELEASE 1.1
# The spine is unchanged, so the top's routed database of release 1.0 takes the partition's views from
# the ECO's database (FLOW_MACRO_LEFS and FLOW_MACRO_LIBS_*) and is timed again. It is edited only if
# that timing asks for it, and then the stage stops here for a repair of its own.
load_clocked_stage final
read_spef [stage_path final.spef]
report_corners patch
report_clock_balance [stage_path patch.clock.rpt]

set misses {}
foreach corner {SS FF} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    if {$worst < 0} {
      lappend misses "$corner $side [format %.1f [expr {$worst * 1e12}]] ps"
    }
  }
}
if {[llength $misses] > 0} {
  puts "Error: the release 1.0 top misses timing with the ECO's partition views: [join $misses {, }]"
  exit 1
}

# The database, its DEF, netlist and wires are those of release 1.0, written under the stage's name.
save_stage patch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} [stage_path patch.v]
file copy -force [stage_path final.spef] [stage_path patch.spef]
