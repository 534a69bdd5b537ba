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
# The learn path's share of the spine area is taken as its share of the spine's registers.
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
set spine_width [expr {max($learn_area / ($learn_path_density * $pin_top),
                           $spine_area / ($spine_density * $partition_height))}]
set spine_width [expr {ceil($spine_width / 0.432) * 0.432}]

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

set x $margin
set positions {}
foreach {name orient} $partitions {
  set x [on_track_x $x $orient $partition_width]
  dict set positions $name [list $x [expr {$x + $partition_width}]]
  set x [expr {$x + $partition_width}]
  if {$name in {u_pipe0 u_pipe2}} {
    set x [expr {$x + $repeater_channel}]
  } elseif {$name eq "u_pipe1"} {
    set spine_west $x
    set x [expr {$x + $spine_width}]
  }
}
set spine_east [lindex [dict get $positions u_pipe2] 0]
set core_width [expr {ceil(($x - $margin) / 0.432) * 0.432}]
set core_height [expr {$partition_height + 2 * $port_band}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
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
  -halo_width_x 2.0 -halo_width_y 0.54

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

# FLOORPLAN RECORD
set placeable [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
set record [open [stage_path floorplan.settings] w]
puts $record "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $record "synthesized_cell_area_um2 [format %.1f $spine_area]"
puts $record "spine_um [format %.3f $spine_west] [format %.3f $spine_east]"
puts $record "learn_path_area_um2 [format %.1f $learn_area] beside spine pins up to [format %.1f $pin_top] um"
puts $record "placeable_area_um2 [format %.1f $placeable]"
puts $record "utilisation [format %.3f [expr {$spine_area / $placeable}]]"
close $record

check_macros
save_stage floorplan
