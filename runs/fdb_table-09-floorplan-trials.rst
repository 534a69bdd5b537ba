Partition 09: floorplan trials towards 52% start utilisation
=============================================================

The partition of release 1.0 starts at 40.5% against the specification's 52%. Two outlines of the
band topology had been tried before (Nunivak-FDB plan, Partition outline). Runs table-16 to table-46
tried a third topology and stepped down from 52%, to find the highest start utilisation that
routes. All runs used the frozen RTL, the synthesized netlist of run table-13 (2,278.9 um2 of
standard cells) and the partition constraints of release 1.0, unchanged. The column trials ran the
scripts of commit 84798ee, with their settings given through the environment (FLOW_UTILISATION,
FLOW_DEST_ARRANGEMENT, FLOW_CORRIDOR_BLOCKAGE, FLOW_DEST_CHANNEL, FLOW_SOUTH_CORRIDOR,
FLOW_DEST_SHIFT, FLOW_PAD_DEST_CHANNEL, FLOW_GRT_ITERATIONS, FLOW_GRT_CUGR). The band trials ran
the scripts of release 1.0 (0e31c26) with least_key_channel and least_band in
flow/fdb_table/setup.tcl set as given. No trial went to sign-off. The runs used 4 threads
(table-16 to table-34, table-43, table-44, and table-42 from the clock tree on) or 3 threads
(table-35 to table-41, table-45, table-46, and table-42 up to placement), the rerun of table-33 with the
router's other engine used 3, and the detailed route of table-35 used 8; a run repeats only with the same count.

Column topology
---------------

Each key-pair channel runs the full height of the partition. The destination SRAMs stand under
the key row with their pins towards the channel of their pair. In under_keys each destination
SRAM stands under its own key SRAM. In middle_pair the west pair stands at the west edge and under
key SRAM 1, and the east pair stands back to back with it, facing each other across an 8 um channel
of their own. That leaves the south-east corner free of macros from the east key-pair channel to
the spine edge. The key row lies against the north edge, so the height left over lies between the
rows, as a corridor over the destination row.

At 52% and 1.4:1 the synthesized cells give a core of 94.608 x 133.92 um (51.7%). The key-pair
channels are 11.86 um from macro edge to macro edge, and the corridor between the rows is 3.52 um
with two 1 um halos beside it.

The SRAMs block M2 and M4, the partition's only horizontal layers, over their full outline. Any
wire from the west key-pair channel to the spine edge therefore crosses the destination row in the
corridor, in the strip under the destination SRAMs or in the strip over the key row. scripts/
crossings.py counts the nets of the synthesized netlist between the floorplan's regions. It puts
each register in the unit of its name and each logic cell with the unit that most of its fan-out
reaches.

.. list-table::
   :header-rows: 1

   * - cut
     - nets across it
   * - west key-pair channel with its destination SRAMs, against the rest
     - 377
   * - the same with the east destination channel, against the rest
     - 444
   * - east destination channel, against the rest
     - 115
   * - west key-pair channel above the destination row, against the rest
     - 343

The three horizontal strips at 52% are 2.4, 5.52 and 2.16 um tall (10.08 um). With six free M2
tracks in each 0.27 um row and an M4 track every 0.048 um, they hold 22.2 + 20.8 = 43 tracks an um,
434 tracks in all, against the 444 nets that must cross them over the last destination SRAM. The
outline cannot route at 52% in this topology. In the channels the vertical layers are not the
limit: 11.86 um holds 329 M3 and 247 M5 tracks, of which the straps take about 13% of M5, about
545 in all, against the 343 nets that leave the west channel.

Runs table-16 to table-19 are at 52%. Table-16 (under_keys) and table-17 (the west pair under its
key SRAMs) left placed cells west of destination SRAM 0, which join the rest only through the
strips. Moving the west pair to the west edge (table-19) cut the overflow from 15,911 to 6,390
gcells. The congestion map of table-19 (first picture) shows the cause: the global routes that find
no room in the strips run over key SRAMs 1 and 2 and over the last destination SRAM, where M2 and
M4 have no capacity.

Stepping down, each 2.16 um of height that the outline gains adds about 93 tracks to the strips.
The overflow fell to 1,098 gcells at 45.9% (table-20), and to tens of gcells at 44.0% to 42.1%
(table-23 to table-38). It stayed in the east destination channel and over the last destination
SRAM (second picture, table-23). A blockage that keeps cells out of the corridor over the
destination row (table-23 on) helped below 46% and hurt at 46% (table-22). A wider east destination
channel (10 um, table-26 to table-28) or a 2.16 um strip under the destination row (table-28) made
it worse, and narrower ones (6 and 7 um, table-29 and table-30) did not help. More iterations of the
global router, and its other engine, left the 42 gcells of table-33 as they were. Shifting the east
pair by a few sites moved the overflow about without removing it. At 41.2% (table-39, table-40) the
first global route after the clock tree was clean, and the one after repair left 6 and 10 gcells.

Run table-35 (42.1%, 19 gcells) went on into detailed routing to see whether the router closes so
little overflow. Its first passes left 21,597 violations and its eighth 2,167, where table-13 began
at 1,374 and reached none after six. The run was stopped. The column topology also needs about 20%
more wire than the band topology at the same utilisation (228,000 against 190,000 um at placement
near 42%).

Band topology
-------------

Runs table-41 to table-46 took the band topology of release 1.0 with narrower channels or band.
With the 10 um band and 12.51 um key-pair channels (table-42, 43.8%) the partition routed with no
overflow and no violation, and after the ECO stage read +39.7 ps setup and +10.6 ps hold on
extracted wires. Its core is 95.904 x 140.40 um, 1.464:1, because the height stays on the macros'
floor (84 + 42 + 10 + 4 x 1 um) while the width shrinks. With an 8 um band (table-44, 44.0%, 1.422:1)
global routing overflowed over the east end of the destination row (third picture). The router
counted 525 nets across the edge of the west half against 580 tracks. With a 6 um band (table-43,
45.9%, 1.40:1) the overflow was 901 gcells. The 7.84 um band overflowed also with key-pair channels
of 14.02 and 13.81 um (table-45, 42.1%, 173 gcells, and table-46, 42.6%, 95 gcells), so the band's
height, not the channels, sets the limit.

Result
------

Within the specification's 1.4:1 no outline smaller than release 1.0's routed. The band topology
needs its 10 um band, which puts the height on 140.4 um. At that height 1.4:1 asks for a core
100.3 um wide, and release 1.0 is 98.928 um wide already (40.5%, 1.419:1). The column topology left overflow down to 41.2%,
in the crossing of the destination row, and its detailed routing did not close at 42.1%. The
floorplan therefore stays that of release 1.0, and no release 1.1 is made. The 43.8% outline of
table-42 routes and meets timing at the flow's figures, with a die of 98.064 x 142.56 um (13,980 um2,
3.0% less than release 1.0), but only at 1.464:1, which the specification does not allow.

.. list-table::
   :header-rows: 1

   * - picture
     - run
     - start utilisation
     - global-route overflow (gcells)
   * - runs/figures/fdb_table-09-columns-52.png
     - table-19, column topology (middle_pair)
     - 51.7%
     - 6,390
   * - runs/figures/fdb_table-09-columns-44.png
     - table-23, column topology, corridor kept free
     - 44.0%
     - 57
   * - runs/figures/fdb_table-09-band-8um.png
     - table-44, band topology, 8 um band
     - 44.0%
     - 107
   * - runs/figures/fdb_table-09-band-43.png
     - table-42, band topology, 12.51 um channels
     - 43.8%
     - 0

The pictures show the placed cells after the clock tree, with each overflowing gcell of the first
global route after the tree in red (scripts/congestion_picture.py). Setup and hold in the table of
runs are the flow's figures after the clock tree on placement parasitics, with the partition
constraints (scan enable held low, clock gates, 5% derate and the clock uncertainty) at the slow
corner for setup and the fast corner for hold.

Not run: sign-off on any trial, and detailed routing of any column outline but table-35. Table-21
was recorded at placement and global route only, since a later picture rebuilt its placement at
the default settings. Table-22 first stopped in placement, because the taps of the rows under its
blockage could not be placed (DPL-0033); its rows there were cut, and the figures are from that
second run.
