source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/closing.tcl

# One mode and one corner a session, as sign-off times them.
set mode $::env(MODE)
set corner $::env(PATCH_CORNER)
load_built_stage patch $corner
read_corner_parasitics $corner [stage_path patch.spef]

set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set file [stage_path $::env(PATCH_REPORT)_${mode}_$corner.rpt]
set channel [open $file w]
puts $channel "patch timing: $mode $corner setup $setup hold $hold"
close $channel
report_tns -max -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
puts "patch timing: $mode $corner setup $setup hold $hold"
