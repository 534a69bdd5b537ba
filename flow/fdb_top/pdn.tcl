source [file dirname [info script]]/setup.tcl

load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply across the band. In the spine and the repeater channels, short M5 straps
# tie the rails up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0 -extend_to_boundary

# PORT BANDS
# The rows above and below the partitions lie under no M8 strap of one of the nets, and their M2
# rails alone would carry the current 100 um from the channels. A pair of M6 straps runs along each
# band, within its rows, and joins every M5 strap that it crosses.
lassign [master_size $partition_master] partition_width partition_height
set band_pitch [expr {2 * $port_band}]
foreach band_offset [list 0.3 [expr {$partition_height + $port_band + 0.54 + 0.1}]] {
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.3 -pitch $band_pitch -offset $band_offset \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Via stacks from the M8 straps land on each partition's M5 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [list $partition_master]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

save_stage pdn
