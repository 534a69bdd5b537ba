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

# The scan input that a net reaches through buffers, as placement repair may have put some in the way.
proc bad_scan_load {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "floorplan bad case: no scan input reached from $start"
}

set first [[bad_scan_load [[$bad_block findBTerm {scan_in[0]}] getNet]] getInst]
set second [bad_scan_load [[$first findITerm QN] getNet]]
puts "floorplan bad case: chain scan_in\[0\] cut between [$first getName] and [[$second getInst] getName]"
$second disconnect
