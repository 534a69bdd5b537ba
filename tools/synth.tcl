set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit, then the macros' views.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers pair by name with the RTL and keep their polarity, so the equivalence check and the
# sign-off RTL check both follow them.
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# Synchronizers stay modules of their own, so that scan insertion can find and leave out their flops.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

foreach file $::env(SYNTH_RTL) {
  read_rtl $file
}
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
link_design $top
# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# LEAKAGE PRICE
# Raised from the default so that SLVT stays under the share that the specification allows.
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

write_netlist $out/netlist.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
