source [file dirname [info script]]/setup.tcl
source $flow_dir/scan/swap.tcl

read_technology SS
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set_wire_values

# BAND
set block [ord::get_db_block]
lassign [master_size $partition_master] partition_width partition_height
set spine_area [standard_cell_area]

# SPINE WIDTH
# The outline is held: the spine takes what the held die leaves between the inner partitions. Its
# need is still taken from the synthesized area (the learn path's share of it as its share of the
# spine's registers) and must fit what is left.
set registers 0
set learn_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr registers
  foreach module $learn_path_modules {
    if {[string first "$module." [$inst getName]] == 0} {
      incr learn_registers
    }
  }
}
set learn_area [expr {$spine_area * $learn_registers / double($registers)}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_top 0
foreach mterm [[[ord::get_db] findMaster $partition_master] getMTerms] {
  foreach pattern $partition_spine_ports {
    if {[string match $pattern [$mterm getName]]} {
      set pin_top [expr {max($pin_top, [[$mterm getBBox] yMax] / double($dbu))}]
    }
  }
}
set spine_need [expr {max($learn_area / ($learn_path_density * $pin_top),
                          $spine_area / ($spine_density * $partition_height))}]

# PARTITION POSITIONS
# A copy's M5 pins fall on the top's tracks when its origin is a whole number of sites and, counted
# from its own pin side, of M5 pitches; a mirrored copy counts from its east edge.
proc on_track_x {target orient width} {
  set site 54
  set pitch 48
  set step [expr {int(ceil($target * 1000 / $site))}]
  while {1} {
    set x [expr {$step * $site}]
    set origin [expr {$orient eq "MY" ? $x + round($width * 1000) - 24 : $x}]
    if {$origin % $pitch == 0} {
      return [expr {$x / 1000.0}]
    }
    incr step
  }
}

proc on_track_x_below {limit orient width} {
  set site 54
  set pitch 48
  set step [expr {int(floor($limit * 1000 / $site))}]
  while {$step > 0} {
    set x [expr {$step * $site}]
    set origin [expr {$orient eq "MY" ? $x + round($width * 1000) - 24 : $x}]
    if {$origin % $pitch == 0} {
      return [expr {$x / 1000.0}]
    }
    incr step -1
  }
  error "no on-track position below $limit"
}

# The west pair from the west core edge, the east pair from the east one.
lassign $held_die die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs($core_height - ($partition_height + 2 * $port_band)) > 0.001} {
  error "held die height $die_height does not fit the partition and its port bands"
}
set positions {}
set x [on_track_x $margin R0 $partition_width]
dict set positions u_pipe0 [list $x [expr {$x + $partition_width}]]
set x [on_track_x [expr {$x + $partition_width + $repeater_channel}] R0 $partition_width]
dict set positions u_pipe1 [list $x [expr {$x + $partition_width}]]
set spine_west [expr {$x + $partition_width}]
set x [on_track_x_below [expr {$margin + $core_width - $partition_width}] MY $partition_width]
dict set positions u_pipe3 [list $x [expr {$x + $partition_width}]]
set x [on_track_x_below [expr {$x - $repeater_channel - $partition_width}] MY $partition_width]
dict set positions u_pipe2 [list $x [expr {$x + $partition_width}]]
set spine_east $x
set spine_width [expr {$spine_east - $spine_west}]
if {$spine_width < $spine_need} {
  error "the spine needs [format %.3f $spine_need] um and the held die leaves [format %.3f $spine_width] um"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
foreach {name orient} $partitions {
  place_fixed_macro [$block findInst $name] [lindex [dict get $positions $name] 0] [expr {$margin + $port_band}] $orient
}

# ROWS AND TAPS
# Rows stop 2 um short of a partition's sides, as is usual, but only two rows short of its north and
# south edges, so that the port bands keep rows for the port buffers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# PINS
# Each pipe's lookups enter above its partition and its results leave below it; the management port
# enters at the spine's north end, and clocks, resets and scan at its south end.
foreach {name orient} $partitions {
  set pipe [string range $name end end]
  lassign [dict get $positions $name] west east
  set span "[expr {$west + 1}]-[expr {$east - 1}]"
  constrain_pins [list pipe${pipe}_lkp_*] top:$span
  constrain_pins [list pipe${pipe}_res_*] bottom:$span
}
set spine_span "[expr {$spine_west + 1}]-[expr {$spine_east - 1}]"
constrain_pins {mgmt_* clk_mgmt rst_mgmt_n} top:$spine_span
constrain_pins {clk rst_n scan_*} bottom:$spine_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops $scan_enable [excluded_paths $::env(FLOW_NETLIST) $scan_excluded_modules]

# SPARE CELLS
# Regions from the partition outlines: the spine between the inner copies (input, check and grant
# stages at its south end, counters and management port at its north end), the two repeater channels
# between outer and inner copies, and the north and south port-buffer strips along every partition
# edge. The grid of each is derived from its size in the plan.
set core [$block getCoreArea]
lassign [list [um_of [$core xMin]] [um_of [$core yMin]] [um_of [$core xMax]] [um_of [$core yMax]]] cx1 cy1 cx2 cy2
lassign [lmap {name orient} $partitions {um_box [$block findInst $name]}] b0 b1 b2 b3
set spare_regions [list \
  spine [expr {[lindex $b1 2] + $row_halo_x}] $cy1 [expr {[lindex $b2 0] - $row_halo_x}] $cy2 \
  chanw [expr {[lindex $b0 2] + $row_halo_x}] $cy1 [expr {[lindex $b1 0] - $row_halo_x}] $cy2 \
  chane [expr {[lindex $b2 2] + $row_halo_x}] $cy1 [expr {[lindex $b3 0] - $row_halo_x}] $cy2 \
  south $cx1 $cy1 $cx2 [expr {[lindex $b0 1] - $row_halo_y}] \
  north $cx1 [expr {[lindex $b0 3] + $row_halo_y}] $cx2 $cy2]
insert_spares $spare_regions $spare_reach clk $scan_enable

# FLOORPLAN RECORD
set placeable [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
set record [open [stage_path floorplan.settings] w]
puts $record "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $record "synthesized_cell_area_um2 [format %.1f $spine_area]"
puts $record "spine_um [format %.3f $spine_west] [format %.3f $spine_east]"
puts $record "spine_need_um [format %.3f $spine_need]"
puts $record "learn_path_area_um2 [format %.1f $learn_area] beside spine pins up to [format %.1f $pin_top] um"
puts $record "placeable_area_um2 [format %.1f $placeable]"
puts $record "utilisation [format %.3f [expr {$spine_area / $placeable}]]"
close $record

check_macros
save_stage floorplan
