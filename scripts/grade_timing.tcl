# SESSION
# One level in functional mode at one corner, with constraints given by the caller: the partition
# database with its wires, or both levels' netlists flat with every partition copy under its own path.
proc fail {message} {
  puts "grade timing: FAIL $message"
  exit 1
}

proc read_or_fail {what command} {
  if {[catch {uplevel #0 $command} message]} {
    fail "cannot read $what: $message"
  }
}

set level $::env(GRADE_LEVEL)
set corner $::env(GRADE_CORNER)
set check $::env(GRADE_CHECK)
set inputs [dict get {table {GRADE_ODB GRADE_SPEF GRADE_SDC}
  flat {GRADE_TOP_NETLIST GRADE_TABLE_NETLIST GRADE_TOP_SPEF GRADE_SPEF GRADE_SDC}} $level]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
set ::env(MODE) func
set_thread_count $::env(FLOW_THREADS)

# INPUTS
foreach lib [concat $::env(FLOW_LIBS_$corner) $::env(FLOW_MACRO_LIBS_$corner)] {
  read_or_fail $lib [list read_liberty $lib]
}
set instances {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
if {$level eq "table"} {
  read_or_fail "the database" [list read_db $::env(GRADE_ODB)]
  read_or_fail "the parasitics" [list read_spef $::env(GRADE_SPEF)]
} else {
  read_or_fail "the top netlist" [list read_verilog $::env(GRADE_TOP_NETLIST)]
  read_or_fail "the partition netlist" [list read_verilog $::env(GRADE_TABLE_NETLIST)]
  read_or_fail "the hierarchy" [list link_design fdb_top]
  read_or_fail "the top parasitics" [list read_spef $::env(GRADE_TOP_SPEF)]
  foreach inst $instances {
    read_or_fail "the parasitics of $inst" [list read_spef -path $inst $::env(GRADE_SPEF)]
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the tree counts as built. The partition's
# constraints set the port loads, so its wires are read again behind them.
set ::clock_tree_built 1
read_or_fail "the constraints" [list read_sdc $::env(GRADE_SDC)]
set_propagated_clock [all_clocks]
if {$level eq "table"} {
  read_or_fail "the parasitics" [list read_spef $::env(GRADE_SPEF)]
} else {
  # The top's constraints do not reach into the partition, so the SRAMs' derate is set here.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
}
set period [get_property [get_clocks clk] period]

# ENDPOINTS
# The worst path to each endpoint, worst first.
set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set channel [open $::env(GRADE_ENDPOINTS) w]
puts $channel "slack_ps\tendpoint\tstartpoint"
set count 0
set failing 0
set total 0.0
foreach end $ends {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    continue
  }
  set pin [get_property $end endpoint]
  set endpoint [get_full_name $pin]
  set context [expr {[regexp {^(u_pipe[0-9]+)/} $endpoint -> inst] ? $inst : "top"}]
  if {![info exists first($context)]} {
    set first($context) $pin
  }
  set startpoint [get_full_name [get_property $end startpoint]]
  puts $channel [format "%.3f\t%s\t%s" $slack $endpoint $startpoint]
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
close $channel
if {$count == 0} {
  fail "no endpoint was timed"
}

# WORST PATHS
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(GRADE_PATHS)

# The flat report adds the worst path of each partition copy and of the top's own logic.
if {$level eq "flat"} {
  foreach context [concat $instances top] {
    if {[info exists first($context)]} {
      report_checks -path_delay $check -to $first($context) -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $::env(GRADE_PATHS)
    }
  }
}

set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
puts [format "grade timing: %s %s %s, period %.0f ps, worst %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
  $level $corner [dict get {max setup min hold} $check] $period $worst $total $failing $count]
