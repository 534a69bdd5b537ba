Runs
====

Each row is one layout run of a level, with the stage that it reached. Slacks are in ps at the slow
corner for setup and the fast corner for hold, on estimated wires up to global route and on extracted
wires after detailed route. Overflow is that of the last global route, and DRC counts the router's
markers at the end of detailed route. Area is standard-cell area without taps and fill. Records of the
runs that decided something are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - table-01
     - fdb_table
     - clock tree, SRAMs on the nearest leaf, hold margin 15 ps
     - +33.3
     - 0
     - +15.0
     -
     -
     - 2,992.6
     - fdb_table-01-clock-tree.rst
   * - table-02
     - fdb_table
     - clock tree, SRAMs on own buffers two levels up, hold margin 8 ps
     - +22.1
     - 0
     - +8.1
     -
     -
     - 2,860.0
     - fdb_table-01-clock-tree.rst
   * - table-03
     - fdb_table
     - detailed route, stopped at filler (no SLVT and LVT fillers named)
     - +11.6 (global route)
     - 0
     - +8.4
     - 0
     - 40
     - 2,928.7
     - fdb_table-02-route.rst
   * - table-04
     - fdb_table
     - global route with 0.2 on M2 to M5 and 0.9 in the strip under the destination SRAMs, stopped
     -
     -
     -
     - 1,752
     -
     -
     - fdb_table-02-route.rst
   * - table-05
     - fdb_table
     - detailed route with padded corner cells and 0.5 in the strip, stopped
     - -97.6 (global route)
     - -10,394
     - +8.8
     - 0
     - 12 (iteration 7)
     - 2,941.4
     - fdb_table-02-route.rst
   * - table-06
     - fdb_table
     - detailed route with padded corner cells; extraction refused 16 shorts, database rebuilt from
       its DEF
     - +27.6 (extracted)
     - 0
     - +9.6
     - 0
     - 29
     - 2,931.1
     - fdb_table-02-route.rst
   * - table-07
     - fdb_table
     - detailed route, pins moved off the M5 straps by 0.048 um
     - +27.2 (extracted)
     - 0
     - +9.6
     - 0
     - 9
     - 2,932.1
     - fdb_table-03-pins.rst
   * - table-08
     - fdb_table
     - final, views; pins moved off the M5 straps by 0.072 um, ECO round not needed
     - +27.5 (extracted; sign-off +49)
     - 0
     - +10.2 (sign-off +10.2)
     - 0
     - 0
     - 2,932.1
     - fdb_table-03-pins.rst
   * - table-09
     - fdb_table
     - final from place, ECO round buffered 89 ports (outputs judged by all their pins)
     - +18.8 (extracted)
     - 0
     - +10.2
     - 0
     - 0
     - 2,957.9
     - fdb_table-04-ports.rst
   * - top-01
     - fdb_top
     - clock tree on the placed partition views
     - -43.5
     - -501
     - -334.3
     -
     -
     - 2,573.7
     - fdb_top-01-clock-tree.rst
   * - top-02
     - fdb_top
     - clock tree on the partition's clock-tree views
     - +40.5
     - 0
     - +5.8
     -
     -
     - 2,188.4
     - fdb_top-01-clock-tree.rst
   * - top-03
     - fdb_top
     - detailed route, limit repair on global routes (clock-tree views)
     - +25.2 (global route)
     - 0
     - +9.4
     - 0
     - 204
     - 2,592.2
     - fdb_top-02-route.rst
   * - top-04
     - fdb_top
     - ECO round, stacks taken off the partition pin edges (clock-tree views)
     - +0.3
     - 0
     - +9.9
     - 0
     - 155
     - 2,284.2
     - fdb_top-02-route.rst
   * - top-05
     - fdb_top
     - ECO round, block repairs off (clock-tree views)
     - +66.5
     - 0
     - +8.9
     - 0
     - 160
     - 2,239.1
     - fdb_top-02-route.rst
   * - top-06
     - fdb_top
     - GDS on the routed partition views
     - +67.8
     - 0
     - +9.0
     - 0
     - 0
     - 2,222.7
     - fdb_top-03-final.rst
   * - table-10
     - fdb_table
     - final from place, ECO round buffered 3 ports; whole sign-off
     - +27.4 (extracted; sign-off +49.2)
     - 0
     - +10.2 (sign-off +10.2)
     - 0
     - 0
     - 2,951.9
     - fdb_table-05-signoff.rst
   * - table-11
     - fdb_table
     - final from place again after a clean-up of the scripts; DEF, netlist, LEF and Liberty views
       identical to table-10
     - +27.4 (extracted)
     - 0
     - +10.2
     - 0
     - 0
     - 2,951.9
     - fdb_table-05-signoff.rst
   * - table-12
     - fdb_table
     - whole flow from synthesis on the RTL with the protocol-model fixes; whole sign-off: every
       check passes but mutants
     - +17.7 (extracted; sign-off +46.2)
     - 0
     - +13.5 (sign-off +13.2)
     - 0
     - 0
     - 2,937.8
     - fdb_table-06-rtl-fixes.rst
   * - top-07
     - fdb_top
     - GDS on the partition views of 07:35, grid left whole
     - +52.8
     - 0
     - +6.4
     - 0
     - 0
     - 2,197.0
     - fdb_top-03-final.rst
   * - top-08
     - fdb_top
     - GDS with port-buffer rows, LVT clock tree, no hold padding on global routes (clock-tree hold
       repair left out as a trial); decided the budget revision
     - +67.6
     - 0
     - +6.2
     - 0
     - 0
     - 2,182.0
     - fdb_top-04-port-bands.rst
   * - table-13
     - fdb_table
     - GDS on the revised budgets, SRAM pin-edge vias removed, pins 0.192 um apart, scan enable
       slew repaired; whole sign-off: every check passes but mutants
     - +49.0 (extracted; sign-off +73.1)
     - 0
     - +8.3 (sign-off +8.1)
     - 0
     - 0
     - 2,901.8
     - fdb_table-07-revision.rst
   * - top-09
     - fdb_top
     - GDS on table-13's views, busy level registered; flat timing within the revised budgets
     - +57.1
     - 0
     - +6.4
     - 0
     - 0
     - 2,168.6
     - fdb_top-04-port-bands.rst
   * - top-10
     - fdb_top
     - GDS with M8 and M9 at 5.4 um and M6 straps along the port rows; whole sign-off: SIGNOFF PASS
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_top-05-signoff.rst
   * - table-14
     - fdb_table
     - clean checkout of 4521797, DEF equal to table-13's; whole sign-off with the die-area goal and
       the committed views: SIGNOFF PASS
     - +49.0 (extracted; sign-off +73.1)
     - 0
     - +8.3 (sign-off +8.1)
     - 0
     - 0
     - 2,901.8
     - fdb_top-07-clean-signoff.rst
   * - top-11
     - fdb_top
     - clean checkout of 4521797, DEF equal to top-10's; whole sign-off and own checks: SIGNOFF PASS
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_top-07-clean-signoff.rst
   * - table-15
     - fdb_table
     - release 1.0: clean checkout of 0e31c26, DEF equal to table-13's; sign-off with its release bars:
       SIGNOFF PASS
     - +49.0 (extracted; sign-off +73.1)
     - 0
     - +8.3 (sign-off +8.1)
     - 0
     - 0
     - 2,901.8
     - fdb_top-08-release.rst
   * - top-12
     - fdb_top
     - release 1.0: clean checkout of 0e31c26, DEF equal to top-10's; sign-off with its release bars,
       own checks and the hand-off package: SIGNOFF PASS
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_top-08-release.rst
   * - table-16
     - fdb_table
     - column topology, under_keys, 51.7%, global route after the tree, stopped
     - +27.4
     - 0
     - +8.2
     - 13,445
     -
     - 2,960.7
     - fdb_table-09-floorplan-trials.rst
   * - table-17
     - fdb_table
     - column topology, east pair back to back, west pair under its key SRAMs, 51.7%, global route, stopped
     - +22.9
     - 0
     - +8.0
     - 15,911
     -
     - 2,960.1
     - fdb_table-09-floorplan-trials.rst
   * - table-18
     - fdb_table
     - as table-17 at 47.9% (97.2 x 133.92 um), global route, stopped
     - +19.5
     - 0
     - +8.1
     - 7,041
     -
     - 2,912.6
     - fdb_table-09-floorplan-trials.rst
   * - table-19
     - fdb_table
     - column topology, middle_pair (west pair at the west edge), 51.7%, global route, stopped
     - +24.8
     - 0
     - +8.4
     - 6,390
     -
     - 2,900.7
     - fdb_table-09-floorplan-trials.rst
   * - table-20
     - fdb_table
     - as table-19 at 45.9%, global route, stopped
     - +17.6
     - 0
     - +8.2
     - 1,098
     -
     - 2,928.6
     - fdb_table-09-floorplan-trials.rst
   * - table-21
     - fdb_table
     - as table-19 at 44.0%, global route, stopped
     - +21.8
     - 0
     - +8.0
     - 192
     -
     - 2,904.7
     - fdb_table-09-floorplan-trials.rst
   * - table-22
     - fdb_table
     - as table-20 with no cells in the corridor over the destination row, global route, stopped
     - +19.1
     - 0
     - +8.2
     - 1,309
     -
     - 2,886.3
     - fdb_table-09-floorplan-trials.rst
   * - table-23
     - fdb_table
     - as table-21 with no cells in the corridor, global route, stopped
     - +17.5
     - 0
     - +8.0
     - 57
     -
     - 2,867.5
     - fdb_table-09-floorplan-trials.rst
   * - table-24
     - fdb_table
     - as table-19 at 42.1%, global route, stopped
     - +19.7
     - 0
     - +8.1
     - 69
     -
     - 2,878.9
     - fdb_table-09-floorplan-trials.rst
   * - table-25
     - fdb_table
     - as table-24 with no cells in the corridor, global route, stopped
     - +23.2
     - 0
     - +8.1
     - 7
     -
     - 2,872.3
     - fdb_table-09-floorplan-trials.rst
   * - table-26
     - fdb_table
     - as table-23 with a 10 um east destination channel, global route, stopped
     - +27.4
     - 0
     - +8.3
     - 648
     -
     - 2,897.8
     - fdb_table-09-floorplan-trials.rst
   * - table-27
     - fdb_table
     - as table-26 at 43.1%, global route, stopped
     - +23.1
     - 0
     - +8.0
     - 503
     -
     - 2,901.8
     - fdb_table-09-floorplan-trials.rst
   * - table-28
     - fdb_table
     - as table-26 with a 2.16 um strip under the destination row, global route, stopped
     - +25.4
     - 0
     - +8.1
     - 1,291
     -
     - 2,890.1
     - fdb_table-09-floorplan-trials.rst
   * - table-29
     - fdb_table
     - as table-23 with a 6 um east destination channel, global route, stopped
     - +20.8
     - 0
     - +8.3
     - 154
     -
     - 2,872.0
     - fdb_table-09-floorplan-trials.rst
   * - table-30
     - fdb_table
     - as table-23 with a 7 um east destination channel, global route, stopped
     - +19.0
     - 0
     - +8.0
     - 161
     -
     - 2,873.5
     - fdb_table-09-floorplan-trials.rst
   * - table-31
     - fdb_table
     - as table-29 with cells allowed in the corridor, global route, stopped
     - +21.9
     - 0
     - +8.0
     - 597
     -
     - 2,830.2
     - fdb_table-09-floorplan-trials.rst
   * - table-32
     - fdb_table
     - as table-23 at 43.1%, global route, stopped
     - +23.0
     - 0
     - +8.0
     - 171
     -
     - 2,893.4
     - fdb_table-09-floorplan-trials.rst
   * - table-33
     - fdb_table
     - as table-23 at 42.6%, global route, stopped; again with 200 router iterations and with the router's other engine, both unchanged
     - +40.8
     - 0
     - +8.2
     - 42
     -
     - 2,944.7
     - fdb_table-09-floorplan-trials.rst
   * - table-34
     - fdb_table
     - as table-23 with the cells of the east destination channel padded before global route, stopped; again with 200 iterations, unchanged
     - +17.5
     - 0
     - +8.0
     - 42
     -
     - 2,867.5
     - fdb_table-09-floorplan-trials.rst
   * - table-35
     - fdb_table
     - as table-25 with the east pair 0.216 um east; detailed route with the overflow left, stopped at 2,167 violations after eight passes
     - +18.9
     - 0
     - +8.6
     - 19
     - 2,167
     - 3,004.2
     - fdb_table-09-floorplan-trials.rst
   * - table-36
     - fdb_table
     - as table-25 with the east pair 0.432 um east, global route, stopped
     - +32.3
     - 0
     - +8.0
     - 166
     -
     - 2,922.3
     - fdb_table-09-floorplan-trials.rst
   * - table-37
     - fdb_table
     - as table-34 with the east pair 0.216 um east, global route, stopped
     - +23.3
     - 0
     - +8.4
     - 57
     -
     - 2,878.7
     - fdb_table-09-floorplan-trials.rst
   * - table-38
     - fdb_table
     - as table-34 with the east pair 0.432 um east, global route, stopped
     - +22.2
     - 0
     - +8.2
     - 73
     -
     - 2,917.5
     - fdb_table-09-floorplan-trials.rst
   * - table-39
     - fdb_table
     - as table-35 at 41.2% (99.792 x 138.24 um), global route, stopped
     - +16.4
     - 0
     - +8.0
     - 0, then 6 after repair
     -
     - 2,904.4
     - fdb_table-09-floorplan-trials.rst
   * - table-40
     - fdb_table
     - as table-25 at 41.2%, global route, stopped
     - +27.1
     - 0
     - +8.2
     - 0, then 10 after repair
     -
     - 2,894.3
     - fdb_table-09-floorplan-trials.rst
   * - table-41
     - fdb_table
     - band topology of release 1.0, 13.16 um key-pair channels, 10 um band, 42.3%, 1.444:1, placement, stopped
     -
     -
     -
     - 0 (placement)
     -
     - 2,645.6 (placed)
     - fdb_table-09-floorplan-trials.rst
   * - table-42
     - fdb_table
     - band topology, 12.51 um key-pair channels, 10 um band, 43.8%, 1.464:1, through the ECO stage
     - +39.7 (extracted)
     - 0
     - +10.6
     - 0
     - 0
     - 2,843.4
     - fdb_table-09-floorplan-trials.rst
   * - table-43
     - fdb_table
     - band topology, 13.16 um channels, 5.68 um band, 45.9%, 1.40:1, global route after the tree, stopped
     - +25.7
     - 0
     - +8.1
     - 901
     -
     - 2,869.3
     - fdb_table-09-floorplan-trials.rst
   * - table-44
     - fdb_table
     - band topology, 13.16 um channels, 7.84 um band, 44.0%, 1.422:1, global route after the tree, stopped
     - +17.7
     - 0
     - +8.1
     - 107
     -
     - 2,835.8
     - fdb_table-09-floorplan-trials.rst
   * - table-45
     - fdb_table
     - band topology, 14.02 um channels, 7.84 um band, 42.1%, 1.397:1, global route after the tree, stopped
     - +19.5
     - 0
     - +8.2
     - 173
     -
     - 2,841.4
     - fdb_table-09-floorplan-trials.rst
   * - table-46
     - fdb_table
     - band topology, 13.81 um channels, 7.84 um band, 42.6%, 1.404:1, global route after the tree, stopped
     - +23.7
     - 0
     - +8.0
     - 95
     -
     - 2,861.6
     - fdb_table-09-floorplan-trials.rst
   * - table-47
     - fdb_table
     - clean checkout of 51f7d45 (locked testbench, floorplan of release 1.0), DEF equal to
       table-13's; whole sign-off: SIGNOFF PASS
     - +49.0 (extracted; sign-off +73.1)
     - 0
     - +8.3 (sign-off +8.1)
     - 0
     - 0
     - 2,901.8
     -
   * - top-13
     - fdb_top
     - clean checkout of 51f7d45, DEF equal to top-10's; whole sign-off and own checks: SIGNOFF PASS
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     -
   * - table-48
     - fdb_table
     - release 1.1 ECO (make patch-table) on release 1.0's routed database, rebuilt byte-equal;
       whole sign-off: FAIL frozen (288 removed and 10 clock-tree changes, then excepted) and
       record (figures moved from release 1.0's)
     - +22.4 (extracted; sign-off +40.2)
     - 0
     - +8.0 (sign-off +7.7)
     - 0
     - 0
     - 2,920.6
     - fdb_table-10-functional-eco.rst
   * - top-14
     - fdb_top
     - release 1.0's routed top with the ECO partition's views (make patch-top, no edit, DEF equal to
       top-13's); whole sign-off: FAIL levels (partition not yet passed) and ERROR frozen (start equal
       to the final layout, table removed)
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_table-10-functional-eco.rst
   * - table-49
     - fdb_table
     - release 1.1 at commit df1d246, ECO stage as table-48 (DEF equal), the frozen check's except
       list in; whole sign-off with --record: SIGNOFF PASS
     - +22.4 (extracted; sign-off +40.2)
     - 0
     - +8.0 (sign-off +7.7)
     - 0
     - 0
     - 2,920.6
     - fdb_table-10-functional-eco.rst
   * - top-15
     - fdb_top
     - release 1.1 at commit df1d246, top as top-14 (DEF equal to release 1.0's), no [frozen] table;
       whole sign-off with --record and own checks: SIGNOFF PASS
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_table-10-functional-eco.rst
   * - table-50
     - fdb_table
     - release 1.1: clean checkout of 8ec2a68 (tag v1.1), DEFs equal to table-49's; whole sign-off with
       the release bars: SIGNOFF PASS
     - +22.4 (extracted; sign-off +40.2)
     - 0
     - +8.0 (sign-off +7.7)
     - 0
     - 0
     - 2,920.6
     - fdb_table-11-release.rst
   * - top-16
     - fdb_top
     - release 1.1: clean checkout of 8ec2a68, DEF equal to release 1.0's; whole sign-off with the
       release bars and own checks: SIGNOFF PASS; make handoff
     - +109.4 (extracted; sign-off +115.1)
     - 0
     - +7.6 (sign-off +7.9)
     - 0
     - 0
     - 2,171.6
     - fdb_table-11-release.rst
   * - table-51
     - fdb_table
     - release 2.0 start: release 1.1's RTL in rtl/, synthesized and laid out at 800 ps on release 1.1's
       floorplan; to GDS; sign-off timing only: +3.1 / +8.2
     - 0.0 (extracted)
     - 0
     - +8.6
     -
     - 0
     - 2,972.3
     - fdb_table-13-speed-grade.rst
   * - top-17
     - fdb_top
     - on table-51's views at 800 ps; to GDS; first 2.0 flat run 0.0 / +5.0 (learn request register in
       every copy), from which the budgets were revised
     - +49.1 (extracted)
     - 0
     - +5.2
     -
     - 0
     - 2,167.1
     - fdb_table-13-speed-grade.rst
   * - table-52
     - fdb_table
     - compares of the learn path made a cycle ahead (bucket's move compare, queue's duplicate and merge
       compares); to GDS; sign-off +52.9 / +11.2, open only on the plants run
     - +42.4 (extracted)
     - 0
     - +11.2
     - 84
     - 0
     - 3,062.6
     - fdb_table-13-speed-grade.rst
   * - top-18
     - fdb_top
     - on table-52's views; to GDS; flat +40.2 / +6.8, and +128.2 / +6.8 at 888 ps; sign-off +44.8 / +6.6,
       drop 1.23%
     - +40.2 (extracted)
     - 0
     - +5.1
     - 2
     - 0
     - 2,217.6
     - fdb_table-13-speed-grade.rst
   * - table-53
     - fdb_table
     - recorded sign-off of table-52's database at e9e7723 (make signoff --record): SIGNOFF OPEN, open
       only on the plants run and the gate-level runs, coverage and mutants that it stops
     - +42.4 (extracted; sign-off +52.9)
     - 0
     - +11.2 (sign-off +11.2)
     - 84
     - 0
     - 3,062.6
     - fdb_table-13-speed-grade.rst
   * - top-19
     - fdb_top
     - recorded sign-off of top-18's database at e9e7723: SIGNOFF OPEN (the plants run, and levels on
       the partition's OPEN); own checks pass
     - +40.2 (extracted; sign-off +44.8)
     - 0
     - +5.1 (sign-off +6.6)
     - 2
     - 0
     - 2,217.6
     - fdb_table-13-speed-grade.rst
   * - table-54
     - fdb_table
     - release 2.0: clean checkout of b9ff79a (tag v2.0), DEF equal to table-52's; whole sign-off with the
       release bars: SIGNOFF FAIL on the open plants items only, record 20 of 20
     - +42.4 (extracted; sign-off +52.9)
     - 0
     - +11.2 (sign-off +11.2)
     - 84
     - 0
     - 3,062.6
     - fdb_table-13-speed-grade.rst
   * - top-20
     - fdb_top
     - release 2.0: clean checkout of b9ff79a, DEF equal to top-18's; whole sign-off with the release bars:
       SIGNOFF FAIL on the open plants items and levels only, record 21 of 21; own checks pass; make handoff
     - +40.2 (extracted; sign-off +44.8)
     - 0
     - +5.1 (sign-off +6.6)
     - 2
     - 0
     - 2,217.6
     - fdb_table-13-speed-grade.rst
   * - top-21
     - fdb_top
     - release 2.1 spine (history with kind and sub-table, stale flag at the pins) on the 2.0 partition
       (table-52, netlist and DEF equal); 2.0's scripts
     - +51.5
     - 0
     - +9.7
     -
     - 0
     - 2,312.7
     - fdb_top-09-recovery-delete.rst
   * - top-22
     - fdb_top
     - hold repair leaves out the chains from partition pins to ports that meet its margin; flat:
       ``u_pipe3`` clocks 32.2 ps before the top's mean, outside the 30 ps window
     - +52.7
     - 0
     - +9.8
     -
     - 0
     - 2,300.8
     - fdb_top-09-recovery-delete.rst
   * - top-23
     - fdb_top
     - one buffer at each partition's clock pin: offsets -6.5 to +6.4 ps, every port group in budget
     - +55.6
     - 0
     - +9.8
     -
     - 0
     - 2,279.5
     - fdb_top-09-recovery-delete.rst
   * - top-24
     - fdb_top
     - stale flag counted from the cycle after that following a take (the model's case); the 2.1
       database: flat +42.4 / +5.5, south outputs 442.1 ps of 540
     - +51.5
     - 0
     - +5.5
     - 7
     - 0
     - 2,311.1
     - fdb_top-09-recovery-delete.rst
   * - table-55
     - fdb_table
     - release 2.1: the database of table-52 (DEF equal) with the 2.1 spine in the bench; whole sign-off
       with --record: SIGNOFF PASS, mutants 93.3% / 85%
     - +42.4 (sign-off +52.9)
     - 0
     - +11.2 (sign-off)
     - 84
     - 0
     - 3,062.6
     - fdb_top-09-recovery-delete.rst
   * - top-25
     - fdb_top
     - release 2.1: the database of top-24; whole sign-off with --record: SIGNOFF PASS, mutants 96.7% / 85%; own checks pass
     - +51.5 (sign-off +56.8)
     - 0
     - +5.5 (sign-off +5.4)
     - 7
     - 0
     - 2,311.1
     - fdb_top-09-recovery-delete.rst
   * - table-56
     - fdb_table
     - 2.1 with the scrub's write-back rule; pins by the pin placer (292 of 300 moved, not kept); to GDS
     - +34.7
     - 0
     - +13.6
     - 1
     - 0
     - 3,043.2
     - fdb_table-14-scrub-and-passage.rst
   * - table-57
     - fdb_table
     - pins held at the committed abstract; to GDS; the passage still the tightest area
     - +10.5
     - 0
     - +10.1
     - 1
     - not read
     - 3,044.1
     - fdb_table-14-scrub-and-passage.rst
   * - table-58
     - fdb_table
     - the learn queue in a region east of 56 um; placement stopped (GPL-0301: 107.6% of the rows outside the region)
     -
     -
     -
     -
     -
     -
     - fdb_table-14-scrub-and-passage.rst
   * - table-59
     - fdb_table
     - the learn queue in a region at the east edge; placement only: 10.8% of the die over 100%
     - -67.4
     - -361.2
     -
     - 14
     -
     - 2,749.4
     - fdb_table-14-scrub-and-passage.rst
   * - table-60
     - fdb_table
     - soft placement blockage over the passage's mouth (44.0 to 56.0 um by 44.2 to 56.2 um); to GDS
     - +41.7
     - 0
     - +10.8
     - 4
     - 0
     - 3,007.4
     - fdb_table-14-scrub-and-passage.rst
   * - table-61
     - fdb_table
     - the blockage taken from the SRAMs' positions; to GDS; release 2.1's partition: sign-off +31.7 / +12.3
     - +26.5
     - 0
     - +12.3
     - 5
     - 0
     - 3,044.4
     - fdb_table-14-scrub-and-passage.rst
   * - top-26
     - fdb_top
     - on table-61's views; to GDS; flat +26.1 / +5.1, north inputs 412.6 ps of 400 in the outer copies
     - +26.1
     - 0
     - +5.1
     - not read
     - not read
     - 2,290.9
     - fdb_table-14-scrub-and-passage.rst
   * - top-27
     - fdb_top
     - hold repair spares input chains to partition pins; to GDS; flat +26.5 / +5.2, north inputs 357.3 to 358.1 ps, one pin of u_pipe3 413.3
     - +27.2
     - 0
     - +3.1
     - 1
     - 0
     - 2,281.3
     - fdb_table-14-scrub-and-passage.rst
   * - table-62
     - fdb_table
     - whole sign-off with --record of table-61's database: SIGNOFF PASS, mutants 93.3% / 85%, drop 0.37%
     - +26.5 (sign-off +31.7)
     - 0
     - +12.3 (sign-off)
     - 5
     - 0
     - 3,044.4
     - fdb_table-14-scrub-and-passage.rst
   * - top-28
     - fdb_top
     - whole sign-off with --record of top-27's database (DEF equal): SIGNOFF FAIL on levels alone, since a changed make stamp laid the partition out again (DEF equal, GDS rewritten with new dates) after its sign-off
     - +27.2 (sign-off +33.1)
     - 0
     - +3.1 (sign-off +5.0)
     - 1
     - 0
     - 2,281.3
     - fdb_table-14-scrub-and-passage.rst
   * - table-63
     - fdb_table
     - release 2.1: whole sign-off with --record at e550c82 of table-61's database, nothing rebuilt: SIGNOFF PASS, mutants 93.3% / 85%, drop 0.37%, 48.6 mW
     - +26.5 (sign-off +31.7)
     - 0
     - +12.3 (sign-off)
     - 5
     - 0
     - 3,044.4
     - fdb_table-14-scrub-and-passage.rst
   * - top-29
     - fdb_top
     - release 2.1: the same run at the top, on top-27's database (DEF equal): SIGNOFF PASS, mutants 96.7% / 85%, drop 1.22%, 197.3 mW; own checks pass
     - +27.2 (sign-off +33.1)
     - 0
     - +3.1 (sign-off +5.0)
     - 1
     - 0
     - 2,281.3
     - fdb_table-14-scrub-and-passage.rst
   * - table-64
     - fdb_table
     - release 2.1: clean checkout of 084801f with an empty build folder, DEF equal to table-61's; whole sign-off with --release: SIGNOFF PASS, lock and records compared
     - +26.5 (sign-off +31.7)
     - 0
     - +12.3 (sign-off)
     - 5
     - 0
     - 3,044.4
     - fdb_table-14-scrub-and-passage.rst
   * - top-30
     - fdb_top
     - release 2.1: the same run at the top, DEF equal to top-27's: SIGNOFF PASS under the release bars; own checks, make handoff and make handoff-bad pass
     - +27.2 (sign-off +33.1)
     - 0
     - +3.1 (sign-off +5.0)
     - 1
     - 0
     - 2,281.3
     - fdb_table-14-scrub-and-passage.rst
   * - table-65
     - fdb_table
     - release 2.2: first layout with spares (22 clusters, 308 cells), held pins, 2.1 floorplan; whole sign-off, not recorded: fails only rebuilt (committed views of 2.1), setup +33.2, hold +10.1; spare coverage 14.85 um of 15
     - +27.1 (sign-off +33.2)
     - 0
     - +11.0 (sign-off +10.1)
     - 4
     - 0
     - 3,090.1
     - fdb_table-15-spares.rst
   * - top-31
     - fdb_top
     - release 2.2: top with spares (38 clusters, 532 cells) and the held outline, on table-65's views; whole sign-off, not recorded: fails levels and record only, setup +54.6, hold +5.5
     - +50.9 (sign-off +54.6)
     - 0
     - +5.9 (sign-off +5.5)
     -
     - 0
     - 2,403.9
     - fdb_table-15-spares.rst
   * - table-66
     - fdb_table
     - release 2.2: the band's spare region runs to the passage's mouth (23 clusters, 322 cells); worst coverage 11.81 um; final
     - +25.4
     - 0
     - +12.3
     - 1
     - 0
     - 3,104.2
     - fdb_table-15-spares.rst
   * - top-32
     - fdb_top
     - release 2.2: top on table-66's views, budget-keeping hold repair; flat +25.4 / +7.3, every port group within budget; 0.888 ns flat +113.4 / +7.3
     - +29.9 (flat +25.4)
     - 0
     - +3.7 (flat +7.3)
     - 4
     - 0
     - 2,398.4
     - fdb_table-15-spares.rst
   * - table-67
     - fdb_table
     - release 2.2 trial metal-only change on table-66 (a gate rebuilt from a spare, a net re-driven by a spare buffer, 7 nets rerouted); its own sign-off configuration: frozen, equiv, routing, drc, lvs, slack pass
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     -
     - 0
     - 3,104.2
     - fdb_table-16-metal-trial.rst
   * - table-68
     - fdb_table
     - release 2.2: first whole sign-off with --record at 68ea8b9 of table-66's database: SIGNOFF PASS (its record is replaced by table-69's)
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_table-15-spares.rst
   * - top-33
     - fdb_top
     - release 2.2: the same run at the top, on top-32's database: SIGNOFF FAIL on parasitics, power and drop, which could not match the instance scan_in[16]_buffer5130 (a port buffer named with the port's brackets); all other checks pass
     - +29.9 (sign-off)
     - 0
     - +3.7
     - 4
     - 0
     - 2,398.4
     - fdb_table-15-spares.rst
   * - table-69
     - fdb_table
     - release 2.2: whole sign-off with --record at 4f03ee0 of table-66's database, nothing rebuilt: SIGNOFF PASS, mutants 93.3% / 85%, drop 0.16%, 48.7 mW
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_table-15-spares.rst
   * - top-34
     - fdb_top
     - release 2.2: the same run at the top, on top-32's database with the port buffer's plain name: SIGNOFF PASS, mutants 96.7% / 85%, drop 1.54%, 198.5 mW; own checks pass (flat +25.4 / +7.3, every group within budget, spare coverage 11.81 and 17.58 um)
     - +29.9 (sign-off +36.1)
     - 0
     - +3.7 (sign-off +7.2)
     - 4
     - 0
     - 2,398.4
     - fdb_table-15-spares.rst
   * - table-70
     - fdb_table
     - release 2.2 candidate: clean checkout of fbee71d with an empty build folder, DEF equal to table-66's; whole sign-off with --release: SIGNOFF PASS, lock and records compared; not the release, since CI at that commit failed spares-bad
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_table-15-spares.rst
   * - top-35
     - fdb_top
     - release 2.2 candidate: the same run at the top, DEF equal to top-34's: SIGNOFF PASS under the release bars; own checks, make handoff (23 files) and make handoff-bad pass
     - +29.9 (sign-off +36.1)
     - 0
     - +3.7 (sign-off +7.2)
     - 4
     - 0
     - 2,398.4
     - fdb_table-15-spares.rst
   * - table-71
     - fdb_table
     - release 2.2: clean checkout of e98ee94 with an empty build folder, DEF equal to table-66's; whole sign-off with --release: SIGNOFF PASS, lock and records compared
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_table-15-spares.rst
   * - top-36
     - fdb_top
     - release 2.2: the same run at the top, DEF equal to top-34's: SIGNOFF PASS under the release bars; own checks, make handoff (23 files) and make handoff-bad pass; CI 17 of 17 at e98ee94
     - +29.9 (sign-off +36.1)
     - 0
     - +3.7 (sign-off +7.2)
     - 4
     - 0
     - 2,398.4
     - fdb_table-15-spares.rst
   * - top-37
     - fdb_top
     - release 2.3: metal-only change on top-36's routed database (make metal-top), 15 spares of spine clusters 4 and 5, 30 nets rerouted on M2 to M4, every other net's wires kept
     - +30.0 (sign-off +35.6)
     - 0
     - +3.7 (sign-off +7.2)
     -
     - 0
     - 2,398.4
     - fdb_top-12-metal-change.rst
   * - table-72
     - fdb_table
     - release 2.3: whole sign-off at a7b0571 on table-66's database (not reopened, files equal to 2.2's), 2.3 bench: SIGNOFF PASS, mutants 93.3% / 85%, drop 0.16%, 48.7 mW
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-12-metal-change.rst
   * - top-38
     - fdb_top
     - release 2.3: the same run at the top on top-37's database: SIGNOFF PASS, frozen against the routed 2.2 top (0 cells added, removed, resized, moved; 30 nets rerouted), equiv against the 2.3 resynthesis, mutants 96.7% / 85%, drop 1.54%, 198.5 mW; own checks pass (flat +25.4 / +7.3, every group within budget; 0.888 ns flat +113.4 / +7.3)
     - +30.0 (sign-off +35.6)
     - 0
     - +3.7 (sign-off +7.2)
     -
     - 0
     - 2,398.4
     - fdb_top-12-metal-change.rst
   * - table-73
     - fdb_table
     - release 2.3: clean checkout of 01377b5 with an empty build folder, DEF equal to table-66's; whole sign-off with --release: SIGNOFF PASS, lock and records compared
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-12-metal-change.rst
   * - top-39
     - fdb_top
     - release 2.3: the same run at the top, base DEF equal to top-34's and the metal stage's DEF equal to top-37's: SIGNOFF PASS under the release bars; own checks, make handoff and make handoff-bad pass; CI 18 of 18 at 01377b5
     - +30.0 (sign-off +35.6)
     - 0
     - +3.7 (sign-off +7.2)
     -
     - 0
     - 2,398.4
     - fdb_top-12-metal-change.rst
   * - table-74
     - fdb_table
     - release 2.3: whole sign-off with --record at 6d38aff on the same databases, nothing rebuilt: SIGNOFF PASS, figures written to runs/signoff.csv
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-12-metal-change.rst
   * - top-40
     - fdb_top
     - release 2.3: the same run at the top on top-37's database: SIGNOFF PASS, figures recorded (setup +35.6, hold +7.2, 11,831 synthesis cells of the 2.3 RTL); own checks pass
     - +30.0 (sign-off +35.6)
     - 0
     - +3.7 (sign-off +7.2)
     -
     - 0
     - 2,398.4
     - fdb_top-12-metal-change.rst
   * - table-75
     - fdb_table
     - release 2.4 candidate: clean checkout of a728239 with an empty build folder, whole sign-off with --release: SIGNOFF PASS; superseded by 4e97336, whose bench retries one case of the decide guard
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-13-bench-guard.rst
   * - top-41
     - fdb_top
     - release 2.4 candidate: the same run at the top, stopped in the sign-off once ``make sim`` had failed at 0.888 ns on a728239's bench
     - +30.0
     - 0
     - +3.7
     -
     - 0
     - 2,398.4
     - fdb_top-13-bench-guard.rst
   * - table-76
     - fdb_table
     - release 2.4: clean checkout of 4e97336 with an empty build folder, DEF equal to table-73's; whole sign-off with --release: SIGNOFF PASS, lock and records compared; mutants 93.3% / 85%, lines 99.8%
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-13-bench-guard.rst
   * - top-42
     - fdb_top
     - release 2.4: the same run at the top, base and metal-stage DEFs equal to top-39's, GDS equal by the date-zeroed digest: SIGNOFF PASS under the release bars, frozen 0 changes, mutants 96.7% / 85%, lines 99.0%; own checks, make handoff (23 files) and make handoff-bad pass
     - +30.0 (sign-off +35.6)
     - 0
     - +3.7 (sign-off +7.2)
     -
     - 0
     - 2,398.4
     - fdb_top-13-bench-guard.rst
   * - table-77
     - fdb_table
     - release 2.5 development: rebuilt on a new machine from 90703df's scripts, DEF equal to table-73's; sign-off with --release: SIGNOFF PASS, mutants 93.3% / 85%, lines 99.8%, twelve bench runs 25.5 s
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-14-pins-learn.rst
   * - top-43
     - fdb_top
     - release 2.5, second version of the mend (the pins compared with B, result registered), synthesized from the release RTL and laid out again on the held die at a learn-path planning density of 0.71; sign-off with --release: every check but the record passed (mutants 96.7% / 85%, lines 99.0%, drop 1.38%); flat +25.4 / +6.4 ps, but the spine outputs 369.7 to 413.0 ps outside against their 350 ps budget; superseded by top-44
     - +54.8 (sign-off +59.2)
     - 0
     - +5.4 (sign-off +6.5)
     - 3
     - 0
     - 2,462.0
     - fdb_top-14-pins-learn.rst
   * - top-44
     - fdb_top
     - release 2.5, third version (the key compare reads the input register), planning density 0.70; flat +25.4 / +8.6 ps, every port group within its budget (spine outputs 325.5 ps of 350 at most)
     - +54.3
     - 0
     - +6.6
     - 0
     - 0
     - 2,397.8
     - fdb_top-14-pins-learn.rst
   * - table-78
     - fdb_table
     - release 2.5: clean checkout of 37bc638 with an empty build folder, DEF equal to table-73's; whole sign-off with --release: SIGNOFF PASS, lock and records compared; mutants 93.3% / 85%, lines 99.8%
     - +25.4 (sign-off +32.1)
     - 0
     - +12.3 (sign-off +12.1)
     - 1
     - 0
     - 3,104.2
     - fdb_top-14-pins-learn.rst
   * - top-45
     - fdb_top
     - release 2.5: the same run at the top, DEF equal to top-44's: SIGNOFF PASS under the release bars, mutants 96.7% / 85%, lines 99.0%, drop 1.50%; own checks, make handoff (23 files), make handoff-bad and make flag-mistakes pass
     - +54.3 (sign-off +57.4)
     - 0
     - +6.6 (sign-off +7.9)
     - 0
     - 0
     - 2,397.8
     - fdb_top-14-pins-learn.rst

Analyses
--------

These compare two analyses of databases that are already in the table, and build nothing:

- fdb_top-11-drop-spares.rst: the top's static drop of 2.2 (top-36) against 2.1 (top-30), with drop runs on
  copies of the 2.2 top that take the spare flip-flops off the clock or use 2.1's partition view

- fdb_table-17-drop-across-releases.rst: the partition's static drop of 1.1 (table-49), 2.0 (table-53) and
  2.1 (table-63), from the analysis inputs

- fdb_top-10-drop-and-congestion.rst: the top's static drop of 1.1 (top-15) against 2.0 (top-20), and
  the partition's global-route overflow of table-52 against 1.1's

- fdb_table-12-grade-baseline.rst: release 1.1's databases (table-50, top-16) timed at 0.800 ns, the
  failing endpoints classed by cause

- fdb_table-08-setup-correlation.rst: the flow's setup on run table-13 against sign-off's, 24 ps apart
  (16 ps joint switching in the router's timer, 8 ps between the two extractors)
- fdb_top-06-flat-hold-correlation.rst: hold inside a partition in flat timing of run top-10 against the
  partition alone, equal within 0.01 ps on every internal end
