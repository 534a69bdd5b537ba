source [file dirname [info script]]/setup.tcl

load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and M5 straps that become the partition's supply pins for the
# top to reach from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs carry their supply on M4 stripes across their width; the core M5 straps run over them
# and take vias down to each stripe.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $key_master $dest_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM PIN EDGES
# A strap over an SRAM's pin edge drops an M4 via within 40 nm of the pins at the same height, and the
# deck's end-to-end spacing on M4 forbids that, while the router's rules allow it. Such vias are
# removed. The SRAM's stripes still reach the straps further in.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keep_out [expr {round(0.3 * $dbu)}]
set removed 0
foreach inst [concat [macros_of $key_master] [macros_of $dest_master]] {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set west_pins [expr {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]}]
  set edge [expr {$west_pins ? [$outline xMin] : [$outline xMax]}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox yMax] < [$outline yMin] || [$sbox yMin] > [$outline yMax]} {
          continue
        }
        if {abs([$sbox xMin] - $edge) < $keep_out || abs([$sbox xMax] - $edge) < $keep_out} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
puts "pdn: removed $removed M4 vias beside SRAM pin edges"

save_stage pdn
