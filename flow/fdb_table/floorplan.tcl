source [file dirname [info script]]/setup.tcl
source $flow_dir/scan/swap.tcl

read_technology SS
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set_wire_values

# MACRO COUNT
set keys [macros_of $key_master]
set dests [macros_of $dest_master]
if {[llength $keys] != 4 || [llength $dests] != 4} {
  error "expected four $key_master and four $dest_master, found [llength $keys] and [llength $dests]"
}
lassign [master_size $key_master] key_width key_height
lassign [master_size $dest_master] dest_width dest_height

# OUTLINE
# The placeable core is the core less each macro and its halo, and it is sized from the synthesized
# cell area.
set cell_area [standard_cell_area]
set blocked_area [expr {4 * ($key_width + 2 * $macro_halo) * ($key_height + 2 * $macro_halo) +
                        4 * ($dest_width + 2 * $macro_halo) * ($dest_height + 2 * $macro_halo)}]
set core_area [expr {$cell_area / $target_utilisation + $blocked_area}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# The macros' floor: four key SRAMs and their halos across, a key SRAM over a destination SRAM with
# their halos up. The outline never goes below it, and the record says when it sits on it.
set least_width [expr {4 * $key_width + 4 * $macro_halo}]
set least_height [expr {$key_height + $dest_height + 4 * $macro_halo}]
set at_macro_limit [expr {$core_width < $least_width || $core_height < $least_height}]
set core_width [expr {max($core_width, $least_width)}]
set core_height [expr {max($core_height, $least_height)}]
# The outline is a whole number of 0.432 um across and 2.16 um up, where sites meet the M4 and M5
# tracks, so that every copy at the top, mirrored or not, keeps its pins on track. The height is
# snapped first and the width then keeps the core area, which holds the start utilisation closer than
# the aspect ratio.
set core_height [expr {max(round($core_height / 2.16), ceil($least_height / 2.16)) * 2.16}]
set core_width [expr {max(round($core_area / $core_height / 0.432), ceil($least_width / 0.432)) * 0.432}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# KEY SRAMS
# Pairs face each other across a channel (pins of MY east, of R0 west); the pairs stand back to back.
# The row sits against the north edge, so all the height left over lies between the two rows.
set key_channel [expr {($core_width - 4 * $key_width - 4 * $macro_halo) / 2}]
set key_y [expr {floor(($margin + $core_height - $macro_halo - $key_height) / 2.16) * 2.16}]
set key_x {}
set x [expr {$margin + $macro_halo}]
foreach inst $keys orient {MY R0 MY R0} step [list $key_channel [expr {2 * $macro_halo}] $key_channel 0] {
  place_fixed_macro $inst $x $key_y $orient
  lappend key_x $x
  set x [expr {$x + $key_width + $step}]
}

# DESTINATION SRAMS
# Each key-pair channel runs on down the full height between the destination SRAMs of its pair,
# which face it like their key SRAMs. Either each stands under its own key SRAM at the channel's side
# (under_keys), or the west pair stands at the west edge and under its east key SRAM, which widens the
# west channel's lower end, and the east pair stands back to back with it, facing each other across a
# channel of their own (middle_pair). The second leaves the south-east corner, where the spine pins
# are, free of macros from the east key-pair channel to the east edge.
set dest_y [expr {ceil(($margin + $macro_halo + $south_corridor) / 2.16) * 2.16}]
lassign $key_x key0_x key1_x key2_x key3_x
switch $dest_arrangement {
  under_keys {
    set dest_x [list [expr {$key0_x + $key_width - $dest_width}] $key1_x \
      [expr {$key2_x + $key_width - $dest_width}] $key3_x]
  }
  middle_pair {
    set dest2_x [expr {$key1_x + $dest_width + 2 * $macro_halo + $dest_shift}]
    set dest_x [list $key0_x $key1_x \
      $dest2_x [expr {$dest2_x + $dest_width + $dest_channel}]]
  }
  default {
    error "unknown destination arrangement $dest_arrangement"
  }
}
foreach inst $dests orient {MY R0 MY R0} x $dest_x {
  place_fixed_macro $inst $x $dest_y $orient
}
set corridor [expr {$key_y - $macro_halo - ($dest_y + $dest_height + $macro_halo)}]
set logic_west [expr {[lindex $dest_x end] + $dest_width + $macro_halo}]

# CORRIDOR
# The height between the two rows is the only way across from the west channel to the south-east
# logic. A trial may keep cells out of it over the destination row, so that its M2 tracks carry the
# crossing wires only. The rows there are cut, so that no tap stands in it.
if {[info exists ::env(FLOW_CORRIDOR_BLOCKAGE)] && $::env(FLOW_CORRIDOR_BLOCKAGE)} {
  set block [ord::get_db_block]
  set cut_west [ord::microns_to_dbu [expr {[lindex $dest_x 1] - $macro_halo}]]
  set cut_east [ord::microns_to_dbu [expr {[lindex $dest_x end] + $dest_width + $macro_halo}]]
  set cut_south [ord::microns_to_dbu [expr {$dest_y + $dest_height + $macro_halo}]]
  set cut_north [ord::microns_to_dbu [expr {$key_y - $macro_halo}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $cut_south || [$box yMax] > $cut_north} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_west [$box xMin]
    set row_east [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_west - $row_west) / $site_width}]
    set east_start [expr {$row_west + int(ceil(double($cut_east - $row_west) / $site_width)) * $site_width}]
    set east_sites [expr {($row_east - $east_start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Lookups enter over the two key-pair channels, and results leave on the south edge and the spine
# pins on the east edge, both beside the south-east logic under the key row.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc gap_between {west east dbu} {
  set low [expr {[[$west getBBox] xMax] / double($dbu) + 0.5}]
  set high [expr {[[$east getBBox] xMin] / double($dbu) - 0.5}]
  return "top:$low-$high"
}
set north [ports_matching $north_ports]
set half [expr {[llength $north] / 2}]
set_io_pin_constraint -pin_names [lrange $north 0 [expr {$half - 1}]] \
  -region [gap_between [lindex $keys 0] [lindex $keys 1] $dbu]
set_io_pin_constraint -pin_names [lrange $north $half end] \
  -region [gap_between [lindex $keys 2] [lindex $keys 3] $dbu]
constrain_pins $east_ports "right:[expr {$margin + 1}]-[expr {$key_y - $macro_halo}]"
constrain_pins $south_ports "bottom:[expr {$logic_west + 1}]-[expr {$margin + $core_width - 1}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops $scan_enable [excluded_paths $::env(FLOW_NETLIST) $scan_excluded_modules]

# FLOORPLAN RECORD
set placeable [expr {$core_width * $core_height - $blocked_area}]
set record [open [stage_path floorplan.settings] w]
puts $record "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $record "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $record "placeable_area_um2 [format %.1f $placeable]"
puts $record "utilisation [format %.3f [expr {$cell_area / $placeable}]]"
puts $record "outline_at_macro_limit $at_macro_limit"
puts $record "dest_arrangement $dest_arrangement"
puts $record "key_channel_um [format %.2f $key_channel]"
puts $record "corridor_um [format %.2f $corridor]"
close $record

check_macros
save_stage floorplan
