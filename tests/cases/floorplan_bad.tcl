# A partition with faults that the floorplan check must find: a key SRAM turned to face the wrong way,
# a lookup pin moved onto the spine edge, and a scan chain cut after its first flop.
set bad_block [ord::get_db_block]
set first_key [lindex [macros_of fakeram_256x128] 0]
$first_key setPlacementStatus PLACED
$first_key setOrient R0
$first_key setPlacementStatus FIRM

set die [$bad_block getDieArea]
set pin [lindex [[$bad_block findBTerm lkp_valid] getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create [$bad_block findBTerm lkp_valid]]
odb::dbBox_create $moved $layer [expr {[$die xMax] - 48}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 24}]
$moved setPlacementStatus PLACED

set first_net [[$bad_block findBTerm {scan_in[0]}] getNet]
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set cut [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$cut getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
      }
    }
  }
}
