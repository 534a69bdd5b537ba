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

# Four key SRAMs side by side with two channels, and a key row over a destination row with the band
# between, set the least outline.
set least_width [expr {4 * $key_width + 2 * $least_key_channel + 4 * $macro_halo}]
set least_height [expr {$key_height + $dest_height + $least_band + 4 * $macro_halo}]
set at_macro_limit [expr {$core_width < $least_width || $core_height < $least_height}]
set core_width [expr {max($core_width, $least_width)}]
set core_height [expr {max($core_height, $least_height)}]
# The outline is a whole number of 0.432 um across and 2.16 um up, where sites meet the M4 and M5
# tracks, so that every copy at the top, mirrored or not, keeps its pins on track.
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# KEY SRAMS
# Pairs face each other across a channel (pins of MY east, of R0 west); the pairs stand back to back.
set key_channel [expr {($core_width - 4 * $key_width - 4 * $macro_halo) / 2}]
set key_y [expr {floor(($margin + $core_height - $macro_halo - $key_height) / 2.16) * 2.16}]
set x [expr {$margin + $macro_halo}]
foreach inst $keys orient {MY R0 MY R0} step [list $key_channel [expr {2 * $macro_halo}] $key_channel 0] {
  place_fixed_macro $inst $x $key_y $orient
  set x [expr {$x + $key_width + $step}]
}

# DESTINATION SRAMS
set dest_y [expr {ceil(($margin + $macro_halo) / 2.16) * 2.16}]
set x [expr {$margin + $macro_halo}]
foreach inst $dests orient {MY R0 MY R0} step [list $dest_channel [expr {2 * $macro_halo}] $dest_channel 0] {
  place_fixed_macro $inst $x $dest_y $orient
  set x [expr {$x + $dest_width + $step}]
}
set dest_east $x
set band [expr {$key_y - $macro_halo - ($dest_y + $dest_height + $macro_halo)}]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A partition that the top already places keeps its pins where the committed abstract has them, since
# the pin placer's choice follows the netlist. Without an abstract, the pin placer sets them: lookups
# over the two key channels, results on the south edge beside the destination SRAMs, and the spine
# edge up the east side as far as the key SRAMs.
if {$::env(FLOW_HELD_PINS) ne ""} {
  hold_pins $::env(FLOW_HELD_PINS)
} else {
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
  constrain_pins $south_ports "bottom:[expr {$dest_east + $macro_halo}]-[expr {$margin + $core_width - 1}]"
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks
}

# SCAN FLOPS
swap_scan_flops $scan_enable [excluded_paths $::env(FLOW_NETLIST) $scan_excluded_modules]

# BAND PASSAGE
# The band between the SRAM rows is the one east-west passage on M2 and M4, and its mouth at the last
# destination SRAM overflowed in global routing: the learn queue's registers, pulled west by their key
# compares, sat there, and its key buses crossed it. A soft blockage over the mouth, from the SRAM's
# west halo to 2.5 um east of it, keeps cells out and the queue east.
set last_dest [lindex [lsort -command compare_east $dests] end]
set first_key [lindex $keys 0]
set dest_box [$last_dest getBBox]
set key_bottom [um_of [[$first_key getBBox] yMin]]
block_placement [list [expr {[um_of [$dest_box xMin]] - $macro_halo}] [um_of [$dest_box yMax]] \
  [expr {[um_of [$dest_box xMax]] + $passage_reach}] $key_bottom]

# SPARE CELLS
# Regions from the macros: each key pair's channel (hashes, correction, compares), each destination
# pair's channel, the band up to the east side of the passage's mouth, and the area east of the
# destination SRAMs (learn queue, maintenance decision, write-back registers, south result registers).
# A site in the mouth's blockage moves out west of it, since repair buffers land there all the same.
# The grid of each is derived from its size in the plan.
set core [[ord::get_db_block] getCoreArea]
lassign [list [um_of [$core xMin]] [um_of [$core yMin]] [um_of [$core xMax]] [um_of [$core yMax]]] cx1 cy1 cx2 cy2
lassign [lmap inst $keys {um_box $inst}] k0 k1 k2 k3
lassign [lmap inst $dests {um_box $inst}] d0 d1 d2 d3
set key_low [expr {$key_bottom - $macro_halo}]
set dest_high [expr {[lindex $d0 3] + $macro_halo}]
set spare_regions [list \
  keyw  [expr {[lindex $k0 2] + $macro_halo}] $key_low [expr {[lindex $k1 0] - $macro_halo}] $cy2 \
  keye  [expr {[lindex $k2 2] + $macro_halo}] $key_low [expr {[lindex $k3 0] - $macro_halo}] $cy2 \
  destw [expr {[lindex $d0 2] + $macro_halo}] $cy1 [expr {[lindex $d1 0] - $macro_halo}] $dest_high \
  deste [expr {[lindex $d2 2] + $macro_halo}] $cy1 [expr {[lindex $d3 0] - $macro_halo}] $dest_high \
  band  $cx1 $dest_high [expr {[lindex $d3 2] + $macro_halo}] $key_low \
  east  [expr {[lindex $d3 2] + $macro_halo}] $cy1 $cx2 $key_low]
insert_spares $spare_regions $spare_reach clk $scan_enable

# FLOORPLAN RECORD
set placeable [expr {$core_width * $core_height - $blocked_area}]
set record [open [stage_path floorplan.settings] w]
puts $record "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $record "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $record "placeable_area_um2 [format %.1f $placeable]"
puts $record "utilisation [format %.3f [expr {$cell_area / $placeable}]]"
puts $record "outline_at_macro_limit $at_macro_limit"
puts $record "key_channel_um [format %.2f $key_channel]"
puts $record "dest_channel_um [format %.2f $dest_channel]"
puts $record "band_um [format %.2f $band]"
close $record

check_macros
save_stage floorplan
