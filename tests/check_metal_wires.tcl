source [file normalize [file dirname [info script]]/../flow/lib/metal_eco.tcl]

set start $::env(CHECK_START_DEF)
set def $::env(CHECK_DEF)
set touched [read_names $::env(CHECK_TOUCHED)]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set differ [untouched_differences $start $def $touched]
if {[llength $differ] > 0} {
  puts "FAIL untouched nets: [llength $differ] of $def differ from $start: [join [lrange $differ 0 19] {, }]"
  exit 1
}
puts "pass untouched nets: every net of $def but the [llength $touched] touched has the wires of $start"
