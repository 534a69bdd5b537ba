# A copy of the trial's DEF in which the first routed net outside the change has its first wire
# moved by one M2 track (36 nm), which the check of untouched nets must find.
set bad_file $::env(CHECK_BAD_DEF)
set in [open $def]
set out [open $bad_file w]
set inside 0
set current ""
set bad_net ""
while {[gets $in line] >= 0} {
  if {[regexp {^NETS [0-9]+ ;} $line]} {
    set inside 1
  } elseif {[string match "END NETS*" $line]} {
    set inside 0
  }
  if {$inside} {
    regexp {^\s*- (\S+)} $line -> current
    if {$bad_net eq "" && $current ni $touched &&
        [regexp {^(\s*\+ ROUTED \S+ \( )(-?[0-9]+)( .*)$} $line -> head x tail]} {
      set line "$head[expr {$x + 36}]$tail"
      set bad_net $current
    }
  }
  puts $out $line
}
close $in
close $out
if {$bad_net eq ""} {
  error "case: no routed net outside the change in $def"
}
puts "case: moved the first wire of $bad_net"
set def $bad_file
