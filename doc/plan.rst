Nunivak-FDB plan
================

Nunivak-FDB is the learned-address (MAC) table of a four-pipe data-center
switch. Each pipe looks up the source and destination addresses of its packets
in its own copy of the table. A source lookup that misses, or that finds its
station on another port, becomes a learn request. The spine between the pipes
takes these requests and the commands of the control port, grants one of them
per frame, and broadcasts it as a write that lands in all four copies in the
same cycle. The copies therefore stay identical, and deletes raised by
uncorrectable reads bring them back together after a soft error.

The table is hardened once, as the partition ``fdb_table``, and placed four
times in the top level ``fdb_top``. West to east the band holds ``u_pipe0``
(outer), ``u_pipe1`` (inner), the spine ``u_spine``, ``u_pipe2`` (inner) and
``u_pipe3`` (outer). The two instances east of the spine are mirrored about
the vertical axis (MY), so every partition has its spine edge towards the
spine. The spine is flat logic in the top. Besides the learn path it owns the
frame counter and the core reset distribution, and it holds the event
counters and the management port with its clock-domain crossing.

The clock is 0.800 ns (1.25 GHz) in release 2.0 and 0.888 ns (1.125 GHz) in
release 1.1, at the SS corner (0.63 V, 100 C), and hold
is checked at the FF corner as well. Other notes own the detail, and their
tables are not repeated here:

- "Nunivak-FDB interface" gives what is seen at the ports and registers of
  both levels.
- "Nunivak-FDB table partition" gives the partition's pipeline, maintenance,
  learn queue and clear.
- "Nunivak-FDB spine" gives the learn path, the control commands and the
  management crossing.
- "Nunivak-FDB port budgets" derives every port budget of both levels and
  records the flat figures beside them.

Table organisation
------------------

A pipe's table has ``SUBTABLES`` d-left sub-tables of 256 buckets, and each
bucket holds two entries. With four sub-tables a pipe holds 2,048 addresses.
The key is the 58-bit {FID, MAC}, the 10-bit filtering-database ID above the
48-bit MAC address. Sub-table *s* indexes its bucket with its own H3 hash of
the key, which is one fixed 58-bit mask for each of the eight index bits. A
script generates the masks into a package that the partition, the spine's
control-port hash and the testbench share.

Each sub-table has one key SRAM and one destination SRAM, addressed alike.

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size (um)
     - word content
     - code
     - unused bits
   * - key SRAM
     - ``fakeram_256x128``
     - 16.72 x 84
     - two entries of {valid, FID, MAC}, 118 bits
     - Hsiao SEC-DED (126,118)
     - 2, written 0
   * - destination SRAM
     - ``fakeram7_256x32``
     - 8.36 x 42
     - two entries of {static, destination[8:0]}, 20 bits
     - Hsiao SEC-DED (26,20)
     - 6, written 0

The bit positions and the decoding rules are in "Nunivak-FDB table partition,
Words and codes". A bucket with an uncorrectable word in either SRAM is
unreadable. It takes part in no match and counts as full.

The macros shape much of the design:

- They have no write mask, so every change is a read-modify-write of a whole
  bucket. This is why the frame gives maintenance a read slot and a write
  slot.
- The kit's behavioural model ORs the write data into the stored word instead
  of replacing it. The testbench uses its own models of both macros, which
  replace the word as an SRAM without a write mask does.
- Their contents are random at power-up. After every core reset the partition
  writes zeros to all 256 addresses of its eight SRAMs in parallel (256
  cycles) before it accepts a lookup. An all-zero word is a codeword, so a
  cleared bucket reads as empty and clean.
- They come with a typical view only (0.7 V, 25 C). Every figure that times
  or sizes a path through an SRAM is therefore an estimate (see Estimates and
  open figures).

Frame and throughput
--------------------

Every pipe runs the same eight-cycle frame, named by the phase of the SRAM
clock edge.

.. list-table::
   :header-rows: 1

   * - SRAM phase
     - use
   * - 0
     - maintenance read of the four buckets of the broadcast key (all eight
       SRAMs)
   * - 1 to 4, 6, 7
     - one lookup each
   * - 5
     - maintenance write of one bucket (key and destination SRAM of one
       sub-table)

The spine owns the frame counter and sends the frame marker to the four
partitions through registers of equal depth, so every pipe has the same
phase. ``lkp_ready`` is low in the two cycles whose lookups would read at
phases 0 and 5. A frame without a broadcast uses its two slots to scrub the
next bucket in order, running through sub-table 0 indexes 0 to 255, then
sub-table 1, and so on. A full pass over the 1,024 buckets of a pipe therefore
takes 1,024 frames without a broadcast (8,192 cycles), which is 7.27 us at
0.888 ns and 6.55 us at 0.800 ns. Every broadcast frame in between delays it
by one frame.

The rates follow from the frame. A write lands in all four copies, so the
block as a whole takes one write per frame. The testbench goals are in
Verification.

.. list-table::
   :header-rows: 1

   * - figure
     - per pipe
     - block
   * - lookups per frame
     - 6
     - 24
   * - lookups per 1,000 cycles
     - 750
     - 3,000
   * - learns, moves or deletes per 1,000 cycles
     -
     - 125

The rates per second follow from the period in the constraints. Release
1.1's 0.888 ns is called 1.125 GHz, a rounded figure, and at exactly
1.125 GHz one write per frame would be 140.6 M a second. Both periods meet the
requirement of 140 M learns or deletes a second.

.. list-table::
   :header-rows: 1

   * - period
     - frequency
     - learns, moves or deletes per second
     - lookups per second, each pipe
     - lookups per second, block
   * - 0.888 ns (release 1.1)
     - 1.126 GHz
     - 140.8 M
     - 844.6 M
     - 3,378 M
   * - 0.800 ns (release 2.0)
     - 1.250 GHz
     - 156.25 M
     - 937.5 M
     - 3,750 M

Latency
-------

A lookup presented at the north pins in cycle *t* reads the SRAMs at the edge
of cycle *t+3* and gives its result at the south pins in cycle *t+8*
("Nunivak-FDB interface, Lookups"). The latency is 8 cycles in every pipe,
whatever the table is doing, because the four partitions are one database
and leave reset in the same cycle. The header travels beside the lookup, so
this equality is part of the specification.

The learn path of an uncontended miss has fixed stages up to the spine's
check register, and then waits for the broadcast slot:

- The partition's request register drives the ``lrn_`` pins in cycle *t+6*.
- The spine's input register loads at *t+7* and its check register at *t+8*.
- The broadcast registers load only at the edge into spine phase 0, which is
  the cycle of ``wb_frame`` at the partition pins. The first such cycle from
  *t+9* carries the broadcast.
- The write lands at the SRAM phase 5 edge, eight cycles after the
  broadcast.

Let *f* be a cycle with ``wb_frame`` high at the partition pins. A lookup
presented in cycle *f+p* reads at SRAM phase *p*, and its check register
loads at *f+p+8*, which is at most *f+15*. Every read phase therefore gives
the same broadcast cycle.

.. list-table::
   :header-rows: 1

   * - read phase *p*
     - lookup presented
     - check register
     - broadcast at ``wb_`` pins
     - write lands
     - learn latency (cycles)
   * - 1
     - *f+1*
     - *f+9*
     - *f+16*
     - *f+24*
     - 23
   * - 2
     - *f+2*
     - *f+10*
     - *f+16*
     - *f+24*
     - 22
   * - 3
     - *f+3*
     - *f+11*
     - *f+16*
     - *f+24*
     - 21
   * - 4
     - *f+4*
     - *f+12*
     - *f+16*
     - *f+24*
     - 20
   * - 6
     - *f+6*
     - *f+14*
     - *f+16*
     - *f+24*
     - 18
   * - 7
     - *f+7*
     - *f+15*
     - *f+16*
     - *f+24*
     - 17

The worst case is a lookup that reads at phase 1, whose write lands 23
cycles after it was presented, against the specification's 24. The latency
target holds for every phase, and the phase that limits the stage count is
phase 7. Its check register loads in the cycle just before the broadcast
slot, with no cycle to spare. One more register anywhere between the
request register and the broadcast makes that lookup miss the slot at
*f+16*, so its broadcast goes out at *f+24*, and its write lands at *f+32*,
25 cycles after the lookup. The path therefore has no spare stage, and the
spine does its work in two register stages ("Nunivak-FDB spine, Learn
path"). A contended request waits one frame for each request served before
it, and the specification sets no bound on that wait.

Learning, errors and convergence
--------------------------------

A source lookup that misses raises a learn. One that hits a learned entry
with another port raises a move, which names the sub-table that hit and
updates the entry there in place. The partition keeps the requests in a small
queue and corrects the occupancy of every queued request as broadcasts land.
The spine adds the grants that are still in flight, picks the least-loaded of
the key's four buckets for a learn (leftmost on ties), grants round-robin
among the four pipes and the control port, and drops a learn whose key a
grant inserts. The partition treats the spine's sub-table as a preference. It
falls back to the least-loaded of its own four buckets when the preferred one
is full, and drops and counts the learn only when all four are full. The
rules seen at the ports are in "Nunivak-FDB interface, Learning".

Errors are handled by the rules of the review (cases R5 and R7), carried into
the partition's decision table ("Nunivak-FDB table partition, Maintenance"). A
single-bit error is corrected on every read and written back by the scrub or
by the next write of its bucket. An unreadable bucket raises DELETE_BUCKET,
which clears the bucket in all four copies whatever the read returned. A pipe
whose target bucket, or whose choice of bucket, depends on an unreadable
bucket writes nothing and raises DELETE_KEY as well. Recovery deletes are
never dropped as duplicates.

A second reading of the plan added three rules (cases S1 to S3 in "Design
review"):

- S1. A partition discards a DELETE_BUCKET whose read preceded a clear of the
  same bucket that it has already received. Control commands wait while
  recovery deletes are waiting anywhere in the block. Without both rules a
  late second clear could remove a static entry that a control insert had
  just written and that was acknowledged.
- S2. An INSERT that does not find its key while any of the key's four
  buckets is unreadable raises DELETE_KEY and reports the broadcast as not
  applied. Otherwise the pipe with the bad bucket would write a second copy
  of the key while the others updated the first.
- S3. The learn queue has four places for learns and moves and four places
  reserved for recovery deletes. A full normal queue drops and counts learns
  and moves. ``sts_recovery`` holds control commands until every recovery
  delete has been taken, so no more recovery deletes can wait at once than
  the four reserved places hold.

The four copies converge for these reasons:

- They start equal. The core reset clears all four tables together, and the
  partitions leave the clear and lock the frame in the same cycle.
- They see the same writes. Each broadcast reaches all four partitions in
  the same cycle, and each partition decides from its own read by the same
  rule. Where the reads agree, the writes agree, and the scrub pointers step
  alike.
- Where the reads differ, which takes an uncorrectable word in some pipes
  and not in others, the pipe that cannot decide writes nothing and raises
  DELETE_BUCKET and DELETE_KEY. Both are broadcast to all four pipes and are
  never dropped. DELETE_BUCKET clears the bucket whatever its read returns,
  and DELETE_KEY removes the key from every readable bucket, so after both
  have landed the bucket is empty and the key absent in every copy.
- A control command is acknowledged only when all four partitions report it
  applied. It is replayed once after the recovery deletes, and it ends with
  an error status if it fails again. Learned keys come back at their next
  source lookup.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode (``func``)
     - scan shift mode (``shift``)
     - reaches
   * - ``clk``
     - 0.800 ns (0.888 ns in release 1.1)
     - 10 ns
     - the four partitions and the spine
   * - ``clk_mgmt``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the management side of the spine's crossing

The two modes share one netlist and are told apart by ``scan_en`` (0 in
``func``, 1 in ``shift``), which the constraints set by case analysis.
Setup uncertainty is 25 ps and hold uncertainty 10 ps on both clocks.

Each reset acts on its own domain, and no port accepts a transfer while the
logic behind it is in reset or clearing its table:

- ``rst_n`` alone clears the four tables (256 cycles), discards every request
  and the command in progress, and clears the counters. ``lkp_ready`` stays
  low until the clear has ended, and every lookup accepted before the reset
  still gets its result, as a miss where the reset cut it off. A management
  access in progress ends with ``mgmt_error``.
- ``rst_mgmt_n`` alone resets the management side of the crossing. The
  table, the lookups and a command already started in the core go on, and
  the first access after the reset waits until the core has finished the one
  that the reset cut off.

The full rules, including an access in the first cycle after each reset, are
in "Nunivak-FDB interface, Resets" and "Order between requests".

``rst_n`` is asserted asynchronously at the port and released through a
two-flop reset synchronizer (``fdb_reset_sync``) in the spine. Five flip-flops
of equal depth follow it, one for each partition and one for the spine, and
each partition registers its reset once more at the pin. The four partitions
therefore leave reset in the same cycle. ``rst_mgmt_n`` has its own
synchronizer on ``clk_mgmt``. Every other register resets synchronously,
because the kit's scan flops have no asynchronous reset.

Registers that load on an enable sit behind the clock-gate wrapper
``fdb_clock_gate``, whose test enable is ``scan_en``. A gated register that
has a reset value uses the enable OR the reset as its gate enable. Because
the reset is synchronous, a gate driven by the enable alone would not tick
during reset, and the register would keep its power-up value (case R8).

The crossing synchronizes single levels only, each through the two-flop
wrapper ``fdb_sync``. They are the request, the acknowledge, the core's busy
level and each domain's reset as seen by the other. Each comes from a
register, so none can glitch. The busy level is registered from the core's
state and follows it one core cycle later, which is under a tenth of a
management cycle. Command fields and read
data cross as held registers and are bounded to one core period in the top's
constraints.

Scan chains follow the clock domains:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - content
   * - ``fdb_table``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - every flop of the partition, in four chains whose lengths differ by
       one at most
   * - ``fdb_top``
     - 0 to 15
     - ``clk``
     - chains 4N to 4N+3 are the four chains of ``u_pipe<N>``
   * - ``fdb_top``
     - 16
     - ``clk``
     - the spine's core registers
   * - ``fdb_top``
     - 17
     - ``clk_mgmt``
     - the management side of the crossing

The flops are swapped for scan flops after the floorplan and stitched after
the first placement, in a serpentine order over the placement. Synchronizer
flops are left out of the chains, so no chain ends on a synchronizer's
first stage. In the partition's first placement the four chains hold 912
flops each. The spine's first synthesis has 2,676 registers, of which about
100 sit on ``clk_mgmt``, so chain 16 will hold about 2,550 flops and set the
shift length (about 25.5 us a load at 100 MHz). This is a derivation from
that run's register counts.

Floorplan
---------

The partition is a rectangle with its spine edge on the east (unmirrored).
The fakeram pins all lie on one long edge of the macro on M4, the macros
block M1 to M4, and M5 is the only partition layer over them, running
north-south. The floorplan follows from this:

- The four key SRAMs stand in the north part as two pairs. The SRAMs of a
  pair face each other across a logic channel, which carries the key
  datapath of their two sub-tables and, under the north pins, the L1
  registers.
- The two pairs stand back to back in the middle, 2 um apart (their halos
  touching).
- The four destination SRAMs stand in the south-west as two facing pairs
  around 8 um channels. A horizontal routing band separates them from the
  key row.
- The south-east part, under the east key pair, holds the spine-edge logic.
  The part beside it, under the back-to-back key SRAMs, holds the result and
  decision logic and joins the two halves below the band.

Partition outline
~~~~~~~~~~~~~~~~~

Utilisation is defined as the synthesized standard-cell area over the
placeable core, which is the core less each macro and its 1 um halo. The
macros with their halos block

  4 x 18.72 x 86 + 4 x 10.36 x 44 = 8,263.0 um2,

of which the macros themselves are 7,022.4 um2. At 52% the core is the cell
area divided by 0.52, plus 8,263.0 um2, and it is 1.4 times as tall as it is
wide. The outline never goes below the least one that the macros allow with
the channel and band widths of case R9:

- a width of 98.88 um, for four key SRAMs, four halo widths and two 14 um
  key-pair channels
- a height of 140 um, for a key row, a destination row, a 10 um band and
  four halo widths

The floorplan script takes the larger of the two outlines and snaps it to
0.432 um across and 2.16 um up. At those steps the sites meet the M4 and M5
tracks, so every copy at the top, mirrored or not, keeps its pins on track.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source or derivation
   * - synthesized cell area
     - 2,278.5 um2
     - first synthesis, 9,158.2 um2 less the macros' 6,879.7 um2 of
       library area
   * - core at 52% and 1.4:1
     - 95.04 x 133.05 um
     - sqrt((2,278.5 / 0.52 + 8,263.0) / 1.4) wide
   * - least core
     - 98.88 x 140 um
     - 4 x 16.72 + 2 x 14 + 4 x 1 wide, 84 + 42 + 10 + 4 x 1 tall
   * - core used
     - 98.928 x 140.40 um
     - least core, snapped
   * - die
     - 101.088 x 142.56 um
     - 1.08 um margin on each side
   * - placeable core
     - 5,626.5 um2
     - 13,889.5 - 8,263.0
   * - utilisation at floorplan
     - 40.5%
     - 2,278.5 / 5,626.5
   * - macro share of the core
     - 50.6%
     - 7,022.4 / 13,889.5
   * - key-pair channel
     - 14.0 um, 12.0 um placeable
     - (98.928 - 4 x 16.72 - 4 x 1) / 2, macro edge to macro edge
   * - routing band
     - 12.0 um, 10.0 um placeable
     - key row snapped down to the 2.16 um grid, destination row on the
       first row pair
   * - destination-pair channel
     - 8 um
     - floorplan setting

The first synthesis came in under the architecture's planning figure of
2,800 um2, so the outline sits at its least size and the partition starts at
40.5% instead of the specification's 52%. Below about 2,820 um2 of cells the
width sits at its floor, and below about 2,980 um2 the height does too. The
floor is kept. Reaching 52% would take key-pair channels of about 11 um with
a band of about 6 um, narrower than the channels that failed in case R9, and
the 550 um2 of a channel would then fill 72% of it before repair. A larger
design widens the key-pair channels by half the extra width, which is where
the extra logic mostly goes.


The specification gives its sizes as placed, so it also sets the outline
from the placed cells, as a goal of at most 14,535 um2 of die. Run table-13
placed 2,901.8 um2 of standard cells. At 52% of the placeable core these need
5,580.4 um2, so the core is 13,843.4 um2 with the macros and halos. At 1.4:1
that is 99.44 um wide and 139.21 um tall, which the site grid rounds up to
99.792 x 140.40 um, and the 1.08 um margins make a die of 101.952 x 142.56 um
(14,534.3 um2). The die of run table-13 is 101.088 x 142.56 um (14,411.1
um2), 0.864 um narrower. The floorplan script sizes the core from the
synthesized area, which puts it on the macros' floor, while the goal counts
the placed cells with the buffers and resizing of repair. The outline is
inside the goal, and the synthesized netlist still starts under 52% for the
reasons above.

.. list-table::
   :header-rows: 1

   * - level
     - specification's estimate
     - placed, final netlist
     - run
   * - partition ``fdb_table``
     - 20,000 cells
     - 18,756 cells
     - table-13
   * - spine and top logic
     - 12,000 cells
     - 14,433 cells
     - top-10
   * - whole block
     - 92,000 cells
     - 89,457 cells (4 x 18,756 + 14,433)
     - table-13, top-10

The counts are the final netlists' standard cells, without taps, fill and
the SRAMs and partition instances. The top's count holds its port buffers,
its clock tree and its repair buffers as well as the spine.

Column topology, the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two attempts above share one topology: the key row in the north, a
horizontal band, the destination row in the south-west and the logic in the
south-east. The first sits on the macros' floor at 40.5%, and the second,
with 12 um key-pair channels and an 8 um band, overflowed at global route. At
52% and 1.4:1 no full-width band fits: the synthesized 2,278.9 um2 give a core
of 94.608 x 133.92 um (51.7%, with the height snapped to 2.16 um and the width
then keeping the area), the key row with its halos takes 86 um of the height,
and the destination SRAMs with theirs take 44 um of the 47.92 um below it.

The third attempt therefore lets each key-pair channel run the full height.
Each destination SRAM faces the channel of its pair, so the lookup of a
sub-table flows down one column: the address pins at the north end of the key
SRAM, its read data at the south end, the compare and then the destination
SRAM, whose address pins face the column at its north end. The west pair of
destination SRAMs stands at the west edge and under key SRAM 1, which widens
the west channel's lower end to about 18 um at 52%. The east pair stands back to back
with it and faces an 8 um channel of its own. The south-east corner is then
free of macros from the east key-pair channel to the spine edge, and it holds
the learn queue, the slot registers, the broadcast and frame registers, the
decision and the result registers (about 1,070 um2 synthesized) beside the
spine pins, which need 21 um of the east edge. A second arrangement put each
destination SRAM under its own key SRAM.

The channels are sized from the wires that cross them. The SRAMs block M1 to
M4 over their whole outline, so M5 is the only layer over them, and it runs
north-south. A channel of 11.86 um, as the 52% outline gives, holds 329 M3
and 247 M5 tracks, of which the straps take about 13% of M5, about 545
vertical tracks in all. The nets that leave the west channel above the
destination row number 343 (scripts/crossings.py on the synthesized netlist),
so the channels hold their vertical wiring at about 63%. Across the
destination row, M2 and M4 run only in three strips: over the key row,
between the rows and under the destination row. At 52% they are 2.4, 5.52 and
2.16 um tall. With six free M2 tracks in each 0.27 um row and an M4 track
every 0.048 um they hold 43 tracks an um, 434 in all. The nets between
everything west of the last destination SRAM and the rest number 444, so the
outline cannot route at 52% in this topology, and every 2.16 um of height
adds about 93 tracks.

.. list-table::
   :header-rows: 1

   * - outline (topology, start utilisation, core)
     - global-route overflow (gcells)
     - run
   * - column, 51.7%, 94.608 x 133.92 um
     - 6,390
     - table-19
   * - column, 45.9%, 97.2 x 136.08 um
     - 1,098
     - table-20
   * - column, 44.0%, 97.2 x 138.24 um, corridor free of cells
     - 57
     - table-23
   * - column, 42.1%, 98.928 x 138.24 um, corridor free of cells
     - 7 to 19; detailed route not closing
     - table-25, table-35
   * - column, 41.2%, 99.792 x 138.24 um
     - 6 and 10 after repair
     - table-39, table-40
   * - band, 44.0%, 97.2 x 138.24 um, 7.84 um band
     - 107
     - table-44
   * - band, 42.1%, 98.928 x 138.24 um, 7.84 um band
     - 173
     - table-45
   * - band, 43.8%, 95.904 x 140.40 um (1.464:1)
     - 0; routed, +39.7 ps setup and +10.6 ps hold after the ECO stage
     - table-42

The overflow of the column outlines stays in the crossing of the destination
row and in the east destination channel at every utilisation tried. The band
topology needs its 10 um band, which fixes the height at 140.4 um. At that
height 1.4:1 asks for a core 100.3 um wide, and release 1.0's 98.928 um
(1.419:1) is already narrower. Within the specification's 1.4:1, release
1.0's outline at 40.5% is therefore the highest start utilisation that routed,
and the floorplan stays as it is. The 43.8% outline routes and meets timing,
for a die 3.0% smaller, but only at 1.464:1. Runs table-16 to table-46 and
their record (Partition 09: floorplan trials) give the details.

The start utilisation stays an open item of the project: 40.5% against the
specification's 52%, with the three attempts and the limit above. No check of
the sign-off judges it, and the project's floorplan check passes it only
because the outline sits on the macros' floor.

Had the column outline been taken, the top would have needed a new band: the
partitions shorter by 2.16 to 6.48 um and narrower by up to 4.3 um, the spine
pins in the south 47 um of each partition instead of 53 um, a spine sized again from that
height, the outer partitions' buses over the inner ones in that shorter
stretch, and the feed points of the bump map placed again on the new straps.
Region budget
~~~~~~~~~~~~~

The key-pair channels are the tight spot (case R9). Every region is budgeted
from the first synthesis, and the placed density map is checked against it. The
aim is at most 70% in every region after placement.

The synthesized area is assigned by module. Registers go to the region of
their module, and each logic cell goes to the module of most of the
registers that it feeds. The hashes go half to each key-pair channel and the
slot registers to the band. The first placement then shows where the placer
put the cells. Positions are in the unmirrored core, in um, from its
south-west corner.

.. list-table::
   :header-rows: 1

   * - region
     - position
     - placeable (um2)
     - cells assigned
     - synthesis, area (um2) / cells / density
     - first placement, area (um2) / cells / density
   * - key-pair channel, west
     - between key SRAMs 0 and 1, x 17.75 to 31.75, y 55.08 to 140.40
     - 1,024.5
     - half of the L1 registers and hashes, the SRAM address registers,
       raw key registers, syndromes, correction, compares and hold copies
       of sub-tables 0 and 1, the pair's key merge and write-data register
     - 550.2 / 3,593 / 53.7%
     - 501.9 / 3,070 / 49.0%
   * - key-pair channel, east
     - between key SRAMs 2 and 3, x 67.21 to 81.22, y 55.08 to 140.40
     - 1,024.5
     - the same for sub-tables 2 and 3
     - 545.9 / 3,542 / 53.3%
     - 514.7 / 3,101 / 50.2%
   * - routing band
     - over the destination row, x 0 to 52.42, y 43.08 to 55.08
     - 548.2
     - slot registers (key, port, indexes and read mask of L2 to L5)
     - 123.6 / 424 / 22.5%
     - 151.1 / 830 / 27.6%
   * - destination-pair channel, west
     - between destination SRAMs 0 and 1, x 9.39 to 17.33, y 0 to 43.08
     - 256.1
     - destination side of sub-tables 0 and 1: raw and corrected words,
       syndromes, hold copies and the pair's destination write-data register
     - 118.9 / 684 / 46.4%
     - 134.5 / 721 / 52.5%
   * - destination-pair channel, east
     - between destination SRAMs 2 and 3, x 36.06 to 44.06, y 0 to 43.08
     - 258.6
     - the same for sub-tables 2 and 3
     - 117.4 / 668 / 45.4%
     - 137.5 / 766 / 53.2%
   * - under the key SRAMs
     - x 52.42 to 67.21, y 0 to 55.08
     - 755.3
     - maintenance decision, result registers L6 to L8, frame, clear and
       scrub counters
     - 47.0 / 324 / 6.2%
     - 344.4 / 2,101 / 45.6%
   * - south-east spine-edge region
     - x 67.21 to 98.93, y 0 to 55.08
     - 1,727.4
     - learn queue and ``lrn_`` output register, ``wb_`` input registers and
       frame record, status
     - 775.6 / 5,253 / 44.9%
     - 857.8 / 5,402 / 49.7%
   * - whole partition
     -
     - 5,626.5
     -
     - 2,278.5 / 14,488 / 40.5%
     - 2,642.0 / 15,991 / 47.0%

Every region meets the aim with room to spare. Repair grew the cell area by
16% in the first placement (2,278.5 to 2,642.0 um2), less than the 25% that
case R9 assumed. The placer spread about 300 um2 of the queue's and the
decision's logic from the south-east region into the region under the key
SRAMs, which is what that region is for. The key-pair channels came in at
about 550 um2 each, against the 780 um2 of case R9, which was counted before
the lookup path stopped registering corrected key words and the pairs came
to share their write-data registers. The channels keep their maintenance
hold copies and still stay near 50% placed.

The band carries the nets between the key-pair channels and the south
logic, about 165 in case R9. At 12.0 um it offers 250 M4 tracks (pitch
0.048 um) edge to edge, besides M2, which the cells in it also use.

Pins and layers of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - place
   * - north
     - ``lkp_*`` (including ``lkp_ready``)
     - 70
     - M5
     - split evenly over the two key-pair channels
   * - east (spine edge)
     - ``clk``, ``rst_n``, ``lrn_*``, ``wb_*``, ``sts_*``, ``scan_*``
     - 215
     - M4
     - from 1 um above the core's south edge up to the key row (about 53 um)
   * - south
     - ``res_*``
     - 15
     - M5
     - from the destination row's east halo to 1 um short of the east edge
   * - west
     - none
     -
     -
     -

The 215 east pins at two M4 tracks apart need about 21 um of the 53 um.
The partition routes on M1 to M5 (signals on M2 to M5) and has no pin above
M5. The macros' orientations are MY R0 MY R0 in each row, which puts the pins
of each facing pair into its channel.

Top level
~~~~~~~~~

The top is one band of the four partitions and the spine. Every partition
spans the band's height, so its north pins meet its ``pipe<N>_lkp_`` ports
and its south pins its ``pipe<N>_res_`` ports over a few um. A strip of
eight rows (2.16 um) north and south of the partitions holds the top's port
buffers.

The outer partitions' spine buses cross the inner partitions on M6 and M7,
and their repeaters stand in the 6 um channels between the outer and inner
partitions. Each outer partition sends 205 spine-edge signals (``lrn_``,
``lrn_ready``, ``wb_``, ``sts_`` and ``rst_n``) across the south 53 um of its
inner neighbour, which has 828 M6 tracks there (pitch 0.064 um), so the
buses take about a quarter of them.

All four partitions' spine pins arrive in the south 53 um of the band. The
spine's learn path (input, check and broadcast registers, the pick and the
grant) therefore sits in the spine's south end beside them, and the counters
and the management port sit in its north end, where the control port enters.
The spine is sized from its first synthesis, 10,452 cells and 1,416 um2.
The learn path holds about 1,750 of its 2,676 registers and most of its
logic, so it is taken as about 1,000 um2 (an estimate). At 60% in the south
53 um, which leaves room for the repeaters and the 820 spine-edge signals of
the four partitions, it needs a width of 1,000 / 0.6 / 53 = 31.4 um. The
spine is made 32 um wide. Its north end, about 90 um tall, then holds the
remaining 420 um2 or so at about 14%.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
     - derivation
   * - partition die
     - 101.088 x 142.56
     - partition floorplan from the first synthesis
   * - repeater channels
     - 6 each, two
     - architecture
   * - spine
     - 32
     - learn path at 60% in the south 53 um
   * - top core
     - 448.4 x 146.9
     - 4 x 101.088 + 2 x 6 + 32 wide, 142.56 + 2 x 2.16 tall
   * - top die
     - 450.5 x 149.0
     - 1.08 um margin

These are derivations for the top's first floorplan. The spine width is
checked against the spine's placed density and the timing of its learn
path. The floorplan script sizes the spine from the synthesized area and puts
each copy on the top's M5 tracks, and it keeps a 2.16 um margin, so the die of
run top-09 is 449.7 x 151.2 um with a 28.7 um spine. Rows end two rows short of
a partition's north and south edges and 2 um short of its sides, so six rows of
each strip hold port buffers, right beside the partition pins that they
drive or are driven by.

Top pins:

- ``pipe<N>_lkp_*`` and ``pipe<N>_lkp_ready`` on the north edge above the
  key-pair channels of ``u_pipe<N>``, and ``pipe<N>_res_*`` on the south edge
  below its result pins. The mirrored instances have their pins mirrored, so
  the top takes the pin map of each orientation from the partition's
  abstract.
- ``mgmt_*``, ``clk_mgmt``, ``rst_mgmt_n`` and scan chain 17 on the north
  edge above the spine.
- ``clk``, ``rst_n``, ``scan_en`` and scan chains 0 to 16 on the south edge
  below the spine, beside the learn path.

The top routes signals on M1 to M7, but over the partitions only on M6 and
M7. M8 and M9 carry the top's power grid.

Clock structure
~~~~~~~~~~~~~~~

The partition has one clock tree, built once from its ``clk`` pin on the
spine edge, so all four copies have the same insertion delay. The top's tree
starts at the ``clk`` port below the spine's south end. It drives the
spine's registers and the four partition clock pins, and it balances those
pins to the same arrival. The outer pins are reached over the inner
partitions on M6 and M7, with a buffer in the repeater channel, so the inner
pins get the padding. The port budgets count from the mean clock arrival at
each block's own registers, and the first flat run measures the offset
between the spine's port registers and each partition's. The inner context,
with short data wires and a clock that may arrive early, carries the hold
risk that the partition's output minimum of -40 ps covers ("Nunivak-FDB port
budgets, Spine edge"). ``clk_mgmt`` reaches only the management side at the
spine's north end.

The top's tree uses the same LVT buffers as the partition's. With RVT buffers
at the top, the spine's registers clocked 22 ps after the partitions' at SS and
11 ps before them at FF, because the two kinds of buffer slow down differently
from the fast to the slow corner. Run top-09 keeps them within 10 ps at both
corners.

Power
-----

The static drop is at most 3% of the supply on each rail, and the drops of
the two levels add, so it is shared as 1% inside the partition and 2% at the
top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.63 V
     - macro power
     - macro current
   * - ``fdb_table``
     - 1%
     - 6.3 mV
     - 4 x 2.0 + 4 x 0.8 = 11.2 mW
     - 17.8 mA
   * - ``fdb_top``
     - 2%
     - 12.6 mV
     - 4 x 11.2 = 44.8 mW
     - 71.1 mA

The macro powers are the specification's figures. The cells' power comes
from the activity of the sustained testbench run, which is not yet
available.

- The partition has M1 and M2 rails under every row and M5 straps over the
  whole core (0.12 um wide at a 2.976 um pitch). The straps cross the SRAMs'
  M4 supply stripes and connect to them with vias, and they are the
  partition's supply pins.
- The top carries its grid on M8 and M9, with via stacks down to the
  partitions' M5 straps and to the top's own rails. The stacks pass M6 and
  M7 over the partitions, so their pitch must leave the tracks that the
  crossing spine buses need. The straps are 1.6 um wide, each net's every
  5.4 um. At twice that pitch the top dropped 3.1% on VDD.
- The port-buffer rows above and below the partitions lie under an M8 strap
  of one net only, and their M2 rails are 18 nm wide. Each strip therefore
  has a VDD and a VSS strap on M6 (0.288 um) that joins every M5 strap it
  crosses, in the strip and in the channels. Without them the north strip
  dropped 7.8% on VSS.

The sign-off static IR analysis checks each level against its share. The
partition is fed over its M5 supply pins. The top is fed at points that stand
for flip-chip bumps, which integration is asked to place over the band: one
for each rail every 50.4 um along the band and every 50.4 um up it, with the
two rails' bumps 25.2 um apart along the band. Each bump is
taken as a 16 um pad, so its feed points lie on the rail's M9 straps under
the pad, every 8 um along each strap. ``scripts/feed_points.py`` prints them
from the top's DEF into the top's sign-off configuration.

Timing budgets
--------------

The top's port budgets are the specification's. They are 355 ps of input delay
on ``pipe<N>_lkp_``, 400 ps of output delay on ``pipe<N>_res_`` and
``pipe<N>_lkp_ready``, and 4.5 ns each way on ``mgmt_``. One partition
constraint set serves all four placements, so each partition budget holds in
the worst context:

- The north and south budgets are the top's plus the top's port buffer and a
  few um of wire. Mirroring moves these pins only along the edge, so the four
  contexts are alike there.
- The spine edge is one register-to-register hop in each direction. The
  outer context sets its maximum and the inner context its minimum. It
  started at 550 ps outside the partition each way.
- The budgets were set before the first partition run and revised once, from
  the first flat run on a top with port-buffer rows: north inputs 400 ps,
  north and south outputs 540 ps, spine inputs 400 ps, spine outputs 350 ps
  and the reset 200 ps.

"Nunivak-FDB port budgets" holds the figures, the contexts and the flat
result of each port group. Inside the levels, these stages are watched:

- L4, the SRAM access with its typical-only timing and the check trees
- L5, the syndrome decode, correction and 58-bit compares, about 13 levels
- the spine's pick, round-robin and winner multiplexer between its check and
  broadcast registers, met with 3 ps to spare in the spine's first synthesis
  (by the synthesis estimate of the layout)
- the partition's distributed reset, which is registered near its pin
  before it spreads
- the partition's occupancy update from the maintenance decision into the
  learn queue's output register, the latest path of its first synthesis
  (6 ps to spare by the synthesis estimate)

The partition's first placement ends with 30.9 ps of worst setup slack at
SS, before the clock tree and with the SRAMs' typical timing.

The management crossing and the two asynchronous resets are bounded to one
core period, with their hold checks dropped, and these are the only timing
exceptions. SLVT cells may make up at most 28% of the cells of each level,
and the partition's first placement uses 1,003 of 15,991 (6.3%).

Verification
------------

The specification and a reference model come before the RTL. The reference
model is a transaction-level model of the four tables, the spine's order and
the registers, written into the self-checking top-level testbench from the
interface note. It predicts every result, count and command status. The
testbench is written by someone other than the RTL's authors, and it runs on
the RTL and on the netlists of both levels.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - figures
   * - ``workload``
     - sustained lookups in all four pipes with learning, saturated learn
       queues, the activity for power
     - ``lookups_per_kcycle`` (at least 750), ``writes_per_kcycle`` (at
       least 125), ``lookup_latency_cycles`` (8),
       ``lookup_latency_spread_cycles`` (0)
   * - ``learn_latency``
     - uncontended learns from a lookup at every read phase
     - ``learn_latency_cycles`` (at most 24, 23 expected)
   * - ``registers``
     - the register map, unmapped and read-only accesses
     -
   * - ``learning``
     - moves, duplicates, static entries, round-robin, the fall-back when the
       preferred bucket is full, learn after delete
     -
   * - ``capacity``
     - full buckets and the full-table drop
     -
   * - ``errors``
     - single and double errors planted through ``INJECT`` in one pipe, in
       the target bucket and in another bucket, for each broadcast operation,
       ending with four equal copies
     -
   * - ``resets``
     - each reset alone, in mid-traffic and mid-transfer, with an access in
       the first cycle after it ends
     -
   * - ``model_cases``
     - each counterexample of the protocol models, at four phases
     -
   * - ``mix``
     - lookups, moves, control commands and planted errors at random, every
       result against the model
     -
   * - ``placement``
     - bursts and round-robin of learns into chosen buckets, learns that
       leave the queue as writes land, bucket clears, and writes that land as
       a learn enters, waits in or leaves the learn queue, with the age order
       of recovery deletes
     -
   * - ``codes``
     - an error of each kind planted through ``INJECT`` in each sub-table
       and pipe beside a second key, with a corrected read or a bucket
       cleared in every copy, and a scrub pass
     -
   * - ``plants``
     - errors planted in the SRAM models: every bit of the key and
       destination words of each sub-table once, then double and triple
       errors of chosen syndromes, against the correction and delete
       counters
     -

The learn protocol is model-checked in Murphi before its RTL, at the
smallest size at which requests collide. One model covers the messages
between the pipes, the spine and the control port. The other follows the
maintenance pipeline and the spine cycle by cycle, with the stalls and
bypasses that the partition and spine notes state. The note on the protocol
models describes both, what they
leave out and the decisions they forced, and each counterexample becomes a
testbench case. ``make model`` runs them outside continuous integration.

The sign-off command checks each level, the partition first. It runs the
testbench on the RTL and the netlists with coverage and mutants, and checks
equivalence, the clock-domain crossings, timing in both modes at both
corners, the physical rules and the static IR drop. The project's own scripts
cover what it does not measure:

- a scan shift simulation through every chain of both levels (4 in the
  partition, 18 at the top) in ``shift`` mode
- a short four-state simulation of the top in which no control output is
  unknown after either reset
- flat timing that reads both levels' routed netlists and parasitics, with
  each partition copy in its place and orientation, in both modes at the
  slow and fast corners, and reports each port group in each context
- the SLVT share of each level
- a floorplan check of the placed partition and its settings (utilisation,
  keep-outs, pin sides, macro orientations, plain channels of at most 12 um,
  scan chains and routing layers)

Continuous integration runs the sign-off command's lock, design, bench,
coverage and mutants checks at both levels, its early checks on every level,
the flow through the partition's global placement with the equivalence check
of its netlist, and the floorplan check. ``make signoff`` runs everything
from a clean checkout.

CI misses its aim of 20 minutes: on a clean clone of commit ed03ec9 it took
30.1 minutes. The top's sign-off step takes 9.9 minutes on 8 jobs, most of
it the mutant draw, the partition's 5.6, and the first ``make sim`` step
11.9, nearly all of it the bench's build. Without the top's mutants CI
would take about 22 minutes.

Sizing
------

``SUBTABLES`` sets how many sub-tables a pipe has, and it moves the size
most. The specification planned 4 and accepts 3 to 4, with the same lookup
rate either way.

.. list-table::
   :header-rows: 1

   * - ``SUBTABLES``
     - addresses per pipe
     - SRAMs per partition
     - SRAMs as placed
   * - 4
     - 2,048
     - 8
     - 32
   * - 3
     - 1,536
     - 6
     - 24

The plan keeps 4. The figures from synthesis so far:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - source
   * - spine
     - 12,000 cells
     - 10,452 cells, 2,676 registers, 1,416.3 um2
     - the spine's first synthesis at 0.888 ns
   * - partition
     - 20,000 cells, 2,800 um2
     - 14,496 cells, 3,648 registers, 2,278.5 um2 of cells
     - the partition's first synthesis at 0.888 ns

Both levels came in under their estimates, the partition by 28% in cells
(its count includes the eight macros) and 19% in area, and the spine by 13%.
The count gives no reason to leave 4, so the choice stays at 4. The plan would
take 3 only if the partition at 4 could not close its timing at 0.888 ns or
outgrew its limit of 40,000 cells. The spine always works on four
sub-tables, and a partition built with three reports the fourth bucket as
full. A change to 3 would also change the floorplan script, which places two
key pairs and two destination pairs.

Estimates and open figures
--------------------------

These figures rest on the typical-only SRAM model (0.7 V, 25 C) and are
estimates:

- the SRAM clock-to-output of 218 ps and the setup and hold at the SRAM
  inputs, which the constraints derate by 10% instead of 5%
- the timing of the L3 and L4 stages and every slack reported through the
  macros, in the partition and in its timing views, including the first
  placement's worst slack
- the hold repair on the SRAM inputs, about 270 in each key pair

These are derivations and are replaced when their runs exist:

- the spine's learn path of about 1,000 um2, its width of 32 um and the top
  outline
- the length of scan chain 16, from the spine's register count
- the assignment of logic cells to regions at synthesis, which follows the
  registers that each cell feeds

The runs have since replaced them. The top's floorplan has a 28.7 um spine
(run top-09), the sustained run gives 44.4 mW a partition and 180 mW in all,
the static drop is 0.35% in the partition and 1.70% at the top, and the
budgets were revised once from the first flat run ("Nunivak-FDB port
budgets, Revision"). The power and drop figures rest on the SRAMs' fixed
powers and the top's on the project's own bump map, so they stay estimates.

Release 1.1 changes
-------------------

Release 1.1 changes two rules at the ports, and the structure behind them
lies in the partition alone. The spine is unchanged.

Lookups across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the partition's reset register cleared the slot pipeline
(``slot_lookup``) and the result stages two edges after the spine's
distribution register fell, so the lookups accepted in the seven cycles
before and the one cycle after lost their results. In 1.1 the result's valid
bit has a pipeline of its own:

- ``slot_accepted[5:2]`` follows ``slot_lookup_next`` beside ``slot_lookup``
  and takes no reset. ``result_valid[8:6]`` takes it on and takes no reset
  either, so every accepted lookup reaches ``res_valid`` eight cycles later.
- ``slot_lookup`` and the result fields keep their reset. A lookup that
  reaches the decision stage after the reset has cleared ``slot_lookup``
  arrives there as no lookup at all, so it raises no learn, no recovery
  delete and no error count. Those decided just before the reset may offer a
  learn at the partition's pins, which the spine, already in reset, discards.
  Every result due from the first cleared cycle on has its fields at 0 (a
  miss).
- ``lkp_ready`` has the partition's ``rst_n`` pin as a second reset term, so
  it falls in the first cycle in which the partition's own reset register is
  low, and no lookup is accepted that the input registers would then drop.

These are four new flip-flops and three that lose their reset. The new
term is a path from the ``rst_n`` pin (east edge, 200 ps budget outside)
across the partition to ``lkp_ready``'s register at the north edge, which
the ECO's timing must show. With no reset on the valid bits, ``res_valid``
is unknown after power-up until the reset's first eight cycles have emptied
the pipeline, which "Nunivak-FDB interface, Resets" states.

Occupancy of a bucket made unreadable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue updates the occupancy of each waiting request from the frame's
write decision (``update_kind``, ``write_table``, ``write_index``). A
write that carries a double-bit error from ``INJECT`` makes its bucket
unreadable whatever its kind, so the decision registers ``write`` and
``write_inject`` give a second update term, ``update_bad``, which sets that
bucket's count to 2 in every waiting request and in ``lrn_occ``. It joins
the same frame cycles as the other updates, so no new register is needed.

The spine's in-flight correction is left as it is. Its history registers
hold the charge of each grant and no error kind, and an injected write goes
to one pipe only, where the partition's recovery already deals with a write
into an unreadable bucket. The interface note states the rule at both places.

RTL freeze
----------

The RTL is frozen at commit 93059c2, on which both levels signed off. A
later change to the design is made as an ECO, a scripted stage on the routed
database with its own sign-off configuration, and the frozen RTL and scripts
stay as they are.

Release 2.0
-----------

Release 2.0 is the same block at 0.800 ns (1.25 GHz) with 25 ps of setup and
10 ps of hold uncertainty and the same derates. Function, with release 1.1's
reset and count rules, ports, frame, latencies, rates per 1,000 cycles,
the top's port delays in ns, scan shift, SLVT limit, drop shares, outline
and names are unchanged. The constraints and both design descriptions give
``clk`` 800 ps, and the management crossing and the asynchronous resets are
bounded by one 800 ps period.

The learn path keeps every stage. Its compares (the move check of a hit
against the slot's port, and the queue's duplicate and merge checks against
the normal places, the reserved places and the ``lrn_`` register) are made a
cycle ahead on the slot of cycle t+4 and applied at the same edge as in
release 1.1. The edges at which the places and ``lrn_occ`` take a broadcast
do not move, so the spine's in-flight window stands. The floorplan, grid and
pin order are release 1.1's, and the budgets for 800 ps are in
doc/budgets.rst.

Release 2.1
-----------

Release 2.1 keeps everything of release 2.0 and clears each bad bucket with
one broadcast DELETE_BUCKET. A DELETE_BUCKET whose read came before an
identical one landed in the reading copy is discarded wherever it waits when
that delete is granted or lands: the partition's frame record covers the
read pipeline and the reserved places, and the spine covers its input stage
(grant history A and B, with kind and sub-table) and each pipe's ``lrn_``
pins (a stale flag per pipe). A read after the landing that finds a new
error is broadcast as before. The scrub writes back only a word that it
corrected, so that an error arriving between its read and its write slot
stays for the next read to find ("Nunivak-FDB table partition",
Maintenance). No port, pin, stage or budget changes. The partition is laid
out again on release 2.0's floorplan and grid, with its pins held at release
2.0's positions ("Nunivak-FDB interface", Errors and recovery; "Nunivak-FDB
spine", Duplicates).

Release 2.2
-----------

Release 2.2 keeps the RTL, function, ports, pin positions, frame, latencies,
rates, period, derates, the 2.0 budgets, the partition's constraints,
floorplan and grid of release 2.1, and adds spare cells for metal-only fixes
at both levels. The top's outline is held at release 2.1's die, 452.736 by
151.200 um (68,453.7 um2), by its floorplan script: the east pair of copies is
placed from the east core edge and the spine takes what is left between the
inner copies (31.752 um against the 31.112 um that the synthesized area needs
at the spine's densities). The script stops where the spine would need more.

Spare cells
~~~~~~~~~~~

A cluster holds one of each: ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO22x1`` (with an
inverter a 2:1 multiplexer), two ``SDFHx1`` (the design's scan flip-flop), and
its own ``TIELOx1`` and ``TIEHIx1``, all RVT: 14 cells, 6.61 um of row,
1.78 um2. Instances are ``spare_<cluster>_<role>``. Every logic input is tied
through the cluster's tie cells and every logic output is left open. The
flip-flops clock from the ungated root of ``clk`` (never the maintenance write
clock), take ``scan_en``, have D tied low, and are stitched into the chains
like every scan flip-flop, so the tree builder gives them a leaf and the scan
checks count them. The floorplan script places and fixes the clusters before
global placement; logic spares and the tie nets are also kept from repair
(flip-flops cannot be, since the tree builder must move their clock pins), and
the flow's last step stops if any spare moved, changed, or lost a tie, its
clock or its scan enable.

The sites come from the data flow. The script finds its regions by query
from the macros and the partition outlines:

- partition: each key-pair channel (hashes, correction and compares), each
  destination-pair channel, the band up to the east side of the band
  passage's mouth, and the area east of the destination SRAMs, which holds the
  learn queue, the maintenance decision, the ``wb_`` registers and the south
  result registers. No site lies in the mouth's soft blockage: the band's
  third site, which falls in it, moves out 2 um west of it. The blockage keeps
  only the global placer out, and repair buffers land in it all the same; with
  the band stopping at the blockage's west side, one of them lay 14.85 um from
  the nearest cluster;
- top: the spine between the inner copies (input, check and grant stages at
  its south end, counters and the management port at its north end), the two
  repeater channels between outer and inner copies, and the north and south
  port-buffer strips along every partition edge.

Each region of w by h um gets the fewest clusters on an even c by r grid,
one at the centre of each cell of the grid, such that the cell's corner, the
farthest point from its cluster, lies within the reach:
sqrt((w/2c)^2 + (h/2r)^2) <= reach. The reach is the coverage distance less
1 um for the cluster's own spread about its site: 14 um in the partition for
15, and 19 um in the top for 20. The project's check measures the distance
from every function cell to the nearest complete cluster's bounding box on the
final DEF (``make spare-coverage``), and fails on a copy with one cluster
removed (``make spare-coverage-bad``).

.. list-table:: Spare regions, sizes from the floorplan (um)
   :header-rows: 1

   * - level
     - region
     - w by h
     - grid c by r
     - pitch
     - corner distance
   * - partition
     - key-pair channel, west and east (each)
     - 12.01 by 86.32
     - 1 by 4
     - 21.58
     - 12.3
   * - partition
     - destination-pair channel, west / east
     - 5.95 / 6.00 by 44.08
     - 1 by 2
     - 22.04
     - 11.4
   * - partition
     - band, up to the east side of the passage's mouth
     - 53.42 by 10.00
     - 3 by 1
     - 17.81
     - 10.2
   * - partition
     - east of the destination SRAMs
     - 45.50 by 54.08
     - 2 by 4
     - 22.75 by 13.52
     - 13.2
   * - top
     - spine
     - 27.75 by 146.88
     - 1 by 6
     - 24.48
     - 18.5
   * - top
     - repeater channel, west and east (each)
     - 2.05 by 146.88
     - 1 by 4
     - 36.72
     - 18.4
   * - top
     - port-buffer strip, north and south (each)
     - 448.42 by 1.62
     - 12 by 1
     - 37.37
     - 18.7

That is 23 clusters (322 cells, 46 flip-flops) in the partition and 38 (532
cells, 76 flip-flops) in the top. Against the function cells as placed this is
about 1.6% in the partition, below the 2% first estimated, and about 3.4% in
the top, above the 2.5% estimated: the two port-buffer strips run the full
448 um of the die and need 12 clusters each at a 37 um pitch, while the
spine's ends and the channels are covered by six and four. In each key-pair
channel four clusters take 7.1 um2 of 1,036.4 um2, 0.7% of the channel; the
floorplan check judges each channel's placed density against the region aim
of 70%.

Spares stand apart in the project's own figures: the cell counts, the SLVT
share, the floorplan check, the scan trace and the power breakdown give
function cells and spares separately. The sign-off's cell, power and drop
figures include them and cannot be split; the README gives the spares' count
and power beside them.

Budgets at the top's hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 the top's ECO hold repair padded ``u_pipe3``'s north pin
``lkp_fid[8]`` with two buffers and took it to 413.3 ps of its 400 ps budget.
The cause is the repair, not the clock: it pads until the margin is met,
with no regard to the pin's outside budget. In 2.2 the partition's final step
lists each input's setup slack at SS with its full budget, which is the
slack that the top must leave at the pin for the budget to hold. After the
top's hold repair (tree and ECO stages), a partition input whose chain the
repair padded keeps its new buffers only while the top's setup slack at the
pin stays above that figure; buffers beyond it are taken out again, the last
added first, and each such pin is logged with the budget and hold left. The
other way, an earlier clock at the outer copies, is bounded by ``rst_n``'s
174.0 of 200 ps (an earlier capture clock raises every input's outside figure
at SS about 2.4 times the gain at FF), so it was not taken.

Release 2.3
-----------

Release 2.3 is a function change made in metal alone, at the top, on the
routed databases of release 2.2. ``STATUS`` bit 4 becomes the flag
"uncorrectable seen" and ``ID`` reads 0x4644_4202, whose low byte is the
revision ("Nunivak-FDB interface", Management registers). Everything else
is 2.2's: function, ports, pins, frame, latencies, rates, period, derates,
budgets, the partition's constraints, both outlines, the grid and the
limits. The base layers of both levels are rebuilt by make from 2.2's RTL and
scripts, the partition's database is not reopened, and rtl/ and tb/ stay as
2.2 has them. The RTL and bench changes are patches in ``eco/`` that make
applies to a copy; the design descriptions, the bench and the resynthesis
read the copy.

The patch
~~~~~~~~~

A compare of a fresh synthesis of the 2.3 RTL against the routed 2.2 top
cannot give the patch: synthesis numbers its gates afresh, the routed top
carries repair buffers and resized gates, and the three changed read bits are
each a cone of 80 to 100 gates in functions that the spare recipe lacks. The
patch is drawn by hand at the inputs of the four registers that change, and
keeps every 2.2 cone whole:

- ``response_data[0]``: D0 and not (read of ``ID``), since ``ID``'s bit 0
  goes from 1 to 0;
- ``response_data[1]``: D1 or (read of ``ID``), since bit 1 goes from 0 to 1;
- ``response_data[4]``: D4 or (read of ``STATUS`` and the flag); 2.2 returns
  0 there on a ``STATUS`` read;
- the flag: core reset_n and (report or (flag and not (read of
  ``STATUS``))), in a spare flip-flop, which has no reset pin, so the 2.3 RTL
  writes it with a synchronous clear.

Here a read of ``ID`` or ``STATUS`` is the access state with a read of that
address, and a report is any of the four pipes' uncorrectable events that
``PIPE_COUNT`` k = 1 counts. The decodes come from nets that the database
already drives: the access state with a read (an AND2 of the state decode),
the ``STATUS`` address (an AND3), and the complement of a read of ``ID`` (an
OR2). The reports come from the enables of the four k = 1 counters' clock
gates, each the event or the reset, which the flag's reset term absorbs. Each
reused net is proved equal to its function before the change is made
(``make metal-proof``): its cone is traced to register outputs and evaluated
with the function on every assignment of those registers, up to 20 bits. The
event registers' own outputs were the first choice; they start the counters'
carry chains, the top's worst paths, and the wire to the cluster took 12 ps
from them.

.. list-table:: The patch against the reachable spares
   :header-rows: 1

   * - spare
     - free in spine clusters 2 to 5 and north strips 5 and 6
     - used
     - where
   * - ``NAND2x1``
     - 6
     - 2
     - no report on pipes 0 to 3 (4), bit 0 (5)
   * - ``NOR2x1``
     - 6
     - 2
     - no report on pipes 0 and 1 (4), flag kept (5)
   * - ``AND2x2``
     - 6
     - 2
     - no report on pipes 2 and 3 (4), ``STATUS`` read (5)
   * - ``OR2x2``
     - 6
     - 1
     - bit 1 (5)
   * - ``AO22x1``
     - 6
     - 2
     - flag's D (4), bit 4 (5)
   * - ``XOR2x1``
     - 6
     - 1
     - an inverter, one input on the cluster's high tie (4)
   * - ``INVx1``
     - 6
     - 2
     - pipe 2's report (4), read of ``ID`` (5)
   * - ``INVx4``
     - 6
     - 2
     - the flag's true output (4), bit 0 (5)
   * - ``BUFx2``, ``BUFx4``
     - 12
     - 0
     -
   * - ``SDFHx1``
     - 12
     - 1
     - the flag (4)

That is 14 of the 60 logic spares of the six nearest clusters and one of
their 12 flip-flops, all in spine clusters 4 (beside the event and state
registers, at y = 112 um) and 5 (beside the response register, at y =
136 um). The flag's flip-flop keeps its clock leaf, scan enable and scan
input, so it stays on chain 16, and its output also feeds the next flop's
scan input as before.

The stage
~~~~~~~~~

``make metal-top`` starts from the routed top (``build/fdb_top/final``) and
writes ``build/fdb_top_metal/final``, which every later consumer reads: the
sign-off, scan shift, flat timing, the SLVT share, the spare list, the
pictures and the hand-off. It proves the reused nets, connects the spares and
moves the three D pins, and routes the touched nets again on M2 to M4. The
router moves other nets' wires on the way, so a second session holds every
other net as fixed wiring, routes the touched nets among them, and splices
their wires into the patched DEF, whose other nets keep the start's wires
exactly (``make metal-wires-top``). The last session checks that every spare
keeps its master, place and orientation, that the used ones are connected
and the rest are as placed, and extracts and times the result.

The sign-off judges it with the top's configuration, whose synthesized
netlist is the 2.3 RTL resynthesized with the release's settings: ``equiv``
proves the patched netlist equal to it, and ``rtl`` matches it to the 2.3
RTL. Its frozen table compares the result with the routed 2.2 top: base
layers (cells, masters and places, fill too), pins, outline and ports kept,
and the layers that must not change listed. The rerouted nets lose their old
wires on every layer they used, up to M7, and their new pin vias stand on
M1, so the listed layers are V0 and V7 to the pad layer, the top grid's
straps among them.

Release 2.4
-----------

Release 2.4 changes the bench alone. The design, its layouts and views and
``ID`` are release 2.3's. The bench is judged on the sign-off's own mutant
draw at each level, with its bars, and on the draws of ``--seed 2`` to
``--seed 6`` pooled, at 85% over all modules and 70% in control logic. Every
survivor gets a test that changes a port, an argument naming the state it
needs, or the latency or order that "Nunivak-FDB interface" leaves free.
New checks go into the existing runs, so the sign-off keeps twelve runs
under 40 s together, and they read the block's ports alone. After release
2.4 the bench is held fixed for the next job that changes power or area.


Release 2.5
-----------

Release 2.5 mends the spine so that a learn that waited at its pipe's
``lrn_`` pins while an insert of its key landed is dropped and counted in
``DUPLICATE_COUNT`` ("Nunivak-FDB interface", Learning; "Nunivak-FDB
spine", Duplicates). The partition's RTL, constraints and layout, the
limits, release 2.3's patch, ports, pins, frame, latencies, rates, period,
budgets, the held die and ``ID`` are release 2.4's.

The stale flag's key compare reads the pipe's input register, which loads
while a request waits at the pins, so no logic is added on the pins' paths
and the partitions' spine-output budget of 350 ps holds. The compare is the
check stage's own, so synthesis shares it. The top is synthesized from the
release RTL and laid out again on the held die, rather than patched with
spare cells, so that make builds it from its RTL with no hand-drawn patch to
prove. The floorplan check still finds the spine wide enough at the
planning density of 0.70. Release 2.3's metal-only stage leaves the build
(``flow/metal_top.mk`` keeps its rules, which run at commit 4e97336).
