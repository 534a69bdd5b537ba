source [file dirname [info script]]/setup.tcl

# One corner a session, so that no view takes another corner's delays.
set corner $::env(FLOW_CORNER)
read_technology $corner
read_db [stage_path final.odb]
set_wire_values
read_spef [stage_path final.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The constraints set the port loads, so the wires are read again behind them.
read_spef [stage_path final.spef]
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1
write_timing_model -library_name ${design}_$corner [stage_path ${design}_$corner.lib]

# PIN MAPS
# One table for each orientation in which the top places the partition. Offsets run from the west end
# of the north and south edges and from the south end of the east and west edges, in the orientation
# as placed.
proc write_pin_map {file orientation} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die dx]
  set channel [open $file w]
  puts $channel [format "%-24s %-6s %10s %6s" pin side offset_um layer]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
        if {$orientation eq "MY"} {
          set x [expr {$width - $x}]
        }
        set side [pin_side $box $die $orientation]
        set offset [expr {$side in {north south} ? $x : $y}]
        puts $channel [format "%-24s %-6s %10.3f %6s" [$bterm getName] $side [ord::dbu_to_microns $offset] \
          [[$box getTechLayer] getName]]
      }
    }
  }
  close $channel
}

proc pin_side {box die orientation} {
  set gaps [dict create \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {$orientation eq "MY"} {
    set side [dict get {north north south south east west west east} $side]
  }
  return $side
}

# ABSTRACT AND PIN MAPS
# The abstract and the pin maps are the same at every corner, so the slow corner's session writes them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [stage_path $design.lef]
  file mkdir [stage_path views]
  write_pin_map [stage_path views/${design}_pins_R0.txt] R0
  write_pin_map [stage_path views/${design}_pins_MY.txt] MY
}
