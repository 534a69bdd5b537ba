Nunivak-FDB integration
=======================

The chip takes Nunivak-FDB as one hard block, the top level ``fdb_top``. It
is a band of 449.712 x 151.2 um that holds four copies of the table partition
``fdb_table`` around the flat spine. The partition was signed off in run
table-13 and the top in run top-10, and every figure below comes from those
two runs unless another run is named. What the ports do is in
"Nunivak-FDB interface", and the derivation of every port budget is in
"Nunivak-FDB port budgets".

Placement
---------

The four copies stand side by side at the same height, with the spine
between the two inner ones. The copies east of the spine are mirrored about
the vertical axis, so every copy has its spine edge towards the spine.
Positions are the lower-left corners of the placed outlines in the top's DEF,
in um from the top's south-west corner. Each outline is 101.088 x 142.56 um.

.. list-table::
   :header-rows: 1

   * - instance
     - context
     - orientation
     - origin x, y
     - spans x
     - spine edge
   * - ``u_pipe0``
     - outer
     - R0 (DEF ``N``)
     - 2.160, 4.320
     - 2.160 to 103.248
     - east
   * - ``u_pipe1``
     - inner
     - R0 (DEF ``N``)
     - 109.296, 4.320
     - 109.296 to 210.384
     - east
   * - ``u_pipe2``
     - inner, mirrored
     - MY (DEF ``FN``)
     - 239.112, 4.320
     - 239.112 to 340.200
     - west
   * - ``u_pipe3``
     - outer, mirrored
     - MY (DEF ``FN``)
     - 346.248, 4.320
     - 346.248 to 447.336
     - west

.. list-table::
   :header-rows: 1

   * - space
     - x or y (um)
     - width (um)
     - holds
   * - west margin
     - x 0 to 2.160
     - 2.160
     -
   * - west repeater channel
     - x 103.248 to 109.296
     - 6.048
     - repeaters of ``u_pipe0``'s spine buses, its clock buffer
   * - spine
     - x 210.384 to 239.112
     - 28.728
     - learn path in the south end, counters and management port in the
       north end
   * - east repeater channel
     - x 340.200 to 346.248
     - 6.048
     - repeaters of ``u_pipe3``'s spine buses, its clock buffer
   * - east margin
     - x 447.336 to 449.712
     - 2.376
     -
   * - south port band
     - y 2.160 to 4.320
     - 2.16
     - the top's buffers for ``pipeN_res_``
   * - north port band
     - y 146.880 to 149.040
     - 2.16
     - the top's buffers for ``pipeN_lkp_``

The channels are 6.048 um and not the planned 6 um because each copy's
origin is moved east to the next place where its M5 pins fall on the top's M5
tracks, counted from the pin side in each orientation.

Each partition edge carries one interface. The west edge of an unmirrored
copy (the outer edge) has no pins.

.. list-table::
   :header-rows: 1

   * - partition edge
     - ports
     - pins
     - layer
   * - north
     - ``lkp_valid``, ``lkp_learn``, ``lkp_mac``, ``lkp_fid``,
       ``lkp_port``, ``lkp_ready``
     - 70
     - M5
   * - south
     - ``res_*``
     - 15
     - M5
   * - spine edge (east in R0, west in MY)
     - ``lrn_*``, ``lrn_ready``, ``wb_*``, ``sts_*``, ``rst_n``, ``clk``,
       ``scan_in``, ``scan_out``, ``scan_en``
     - 215
     - M4, from 2.3 to 55.1 um above the south edge

The partition routes on M1 to M5, and its abstract blocks M1 to M5 over the
whole outline. The top routes signals on M2 to M7, but over the partitions
only on M6 and M7, and keeps M8 and M9 for its supply grid. The outer copies'
spine buses (205 signals each) cross the inner copies on M6 and M7 in the
south 53 um of the band and take about a quarter of the M6 tracks there.

The top's own ports all lie on M5 at the north and south die edges. Each
pipe's groups stand over its partition's north and south pins, and the rest
over the spine.

.. list-table::
   :header-rows: 1

   * - top ports
     - edge
     - x (um)
   * - ``pipe0_lkp_*``, ``pipe1_lkp_*``, ``pipe2_lkp_*``, ``pipe3_lkp_*``
     - north
     - 27.2 to 84.4, 134.4 to 191.6, 257.8 to 315.0, 365.0 to 422.2
   * - ``pipe0_res_*``, ``pipe1_res_*``, ``pipe2_res_*``, ``pipe3_res_*``
     - south
     - 63.5 to 74.1, 170.7 to 181.2, 268.2 to 278.7, 375.3 to 385.9
   * - ``mgmt_*``, ``clk_mgmt``, ``rst_mgmt_n``
     - north
     - 220.1 to 231.3
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 211.5 to 238.0 (``clk`` at 226.236)

Pins and views
--------------

The partition's views are generated from the routed partition and committed
under ``views/`` (``make views-table``). Release 2.0's come from run
table-52; against release 1.1 its flow's pin placement moved ``clk`` 1.2 um
south and reordered three ``lkp_port`` pins. Release 2.1's timing views come
from run table-61, whose floorplan places every pin on its rectangle in the
committed abstract, so its abstract and pin maps are release 2.0's, byte for
byte. They must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``views/fdb_table.lef``
     - abstract, with pins and the M1 to M5 blockage
   * - ``views/fdb_table_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``views/fdb_table_pins_R0.txt``
     - pin map of an unmirrored copy
   * - ``views/fdb_table_pins_MY.txt``
     - pin map of a mirrored copy

``make handoff`` gathers the whole package into ``build/handoff/``. That is
both levels' layouts, netlists and parasitics, the views, the constraints,
the flat timing of each context and the budget record, with a manifest.

A pin map gives each pin with its side, offset and layer, in the orientation
as placed. North and south offsets run from the west end of the edge, and
east and west offsets from the south end. In the MY map the spine edge reads
as west, each north and south offset is the outline width (101.088 um) less
the R0 offset, and offsets up the side are unchanged. A pin of a copy with
origin (x0, y0) then lies at:

.. list-table::
   :header-rows: 1

   * - side in the map
     - x (um)
     - y (um)
   * - north
     - x0 + offset
     - y0 + 142.56
   * - south
     - x0 + offset
     - y0
   * - east
     - x0 + 101.088
     - y0 + offset
   * - west
     - x0
     - y0 + offset

For example ``clk`` reads east at 15.900 um in the R0 map and west at
15.900 um in the MY map, so the clock pins of ``u_pipe1`` and ``u_pipe2`` lie
at (210.384, 20.220) and (239.112, 20.220), both on the spine. The north pin
``lkp_fid[0]`` reads 32.700 um in R0 and 68.388 um in MY. The outline is a
whole number of 0.432 um across and 2.16 um up, so every copy keeps its pins
on the top's tracks in either orientation.

Clock
-----

The partition has one clock pin, ``clk``, on the spine edge at 15.900 um
above its south edge (M4). Its tree is built once inside the partition, so
all four copies have the same insertion delay. The timing views carry it as
the earliest and latest clock path from the pin to the partition's
registers. The table gives the rising edge at 20 ps of slew at the pin,
without derates. The top delivers 15 to 28 ps at SS, which moves the figures
by under 3 ps.

.. list-table::
   :header-rows: 1

   * - view
     - earliest register (ps)
     - latest register (ps)
     - midway (ps)
   * - SS
     - 235.1
     - 282.5
     - 258.8
   * - TT
     - 175.0
     - 210.7
     - 192.9
   * - FF
     - 140.2
     - 170.1
     - 155.2

The partition's sign-off, with a BUFx2 driving its clock pin and the 5%
derates, reads a clock arrival at its registers of 280.0 ps at SS, 205.4 ps
at TT and 162.8 ps at FF (run table-13).

The top's tree starts at the ``clk`` port on the south edge below the spine.
It drives the spine's registers and the four partition clock pins, and the
partition pins count with the insertion delay of their views. The tree
therefore balances the spine's registers to the partitions' registers, not to
their pins. The outer pins are reached across the inner partitions on M6 and
M7 through a buffer in the repeater channel, and the inner pins, which share
a buffer in the spine, take the padding ("Nunivak-FDB plan, Clock
structure"). The top's tree uses the same LVT buffers as the partition's, so
both scale alike from SS to FF. In run top-10 the clock reaches the partition
pins 112 to 134 ps after the ``clk`` port at SS and 66 to 76 ps after it at
FF.

Both levels count their port budgets from the mean clock arrival at their
own registers. Sign-off holds the registers on port paths within 5% of the
period or 30 ps of the mean on ASAP7, and each copy's mean arrival is held
within 30 ps of the spine's to match. Inside the partition the port
registers lie within 8.4 ps of its mean (run table-13). Across both levels
the copies clock 15.7 to 24.9 ps before the spine at SS and 1.1 to 1.9 ps
before it at FF (flat timing of run top-10, next section).

Seen from the chip, the mean clock arrival at the top's registers is
410.7 ps after the ``clk`` port at SS and 229.4 ps at FF, and the spread over
every register of both levels is 97.9 ps at SS (flat timing of run top-10).
The chip's tree should take the ``clk`` port as a sink with this insertion
delay, so that the chip's registers on the top's port paths clock with the
top's registers, as the port budgets assume.

``clk_mgmt`` enters on the north edge above the spine and reaches only the
management side of the crossing at the spine's north end.

Timing
------

The chip must meet the top's port budgets, which are the specification's
("Nunivak-FDB port budgets, Top-level budgets"). They are 355 ps of input
delay on ``pipeN_lkp_``, 400 ps of output delay on ``pipeN_lkp_ready`` and
``pipeN_res_``, and 4.5 ns each way on ``mgmt_``. They are maxima at SS,
counted from the mean clock arrival at the top's registers, and every minimum
is 0.

The partition's budgets were revised once from the first flat run, and its
constraints hold the revised figures ("Nunivak-FDB port budgets, Revision").
The same record gives the flat figure of every port group in each context
and both modes ("Partition budgets by context"). In release 2.2 every group
lies within its revised budget in every context, both modes, at SS and FF;
the north inputs come closest, 356.1 ps of 400 (run top-32).

``make flat-timing`` on the build of run top-32 (release 2.2) reads both
levels' routed netlists and parasitics, with each copy in its place and
orientation. The worst slack on the paths through each copy's pins, in
functional mode:

.. list-table::
   :header-rows: 1

   * - copy
     - context
     - setup at SS (ps)
     - hold at FF (ps)
     - copy's mean register clock after the top's, SS / FF (ps)
   * - ``u_pipe0``
     - outer
     - 94.2 (north in)
     - 21.7 (south out)
     - +16.0 / +4.8
   * - ``u_pipe1``
     - inner
     - 93.3 (north in)
     - 23.4 (north in)
     - +14.8 / +3.6
   * - ``u_pipe2``
     - inner, MY
     - 93.1 (north in)
     - 23.5 (north in)
     - +14.7 / +3.5
   * - ``u_pipe3``
     - outer, MY
     - 94.0 (north in)
     - 16.9 (north in)
     - +16.3 / +9.7

Over every path of both levels the same run meets setup by 25.4 ps at SS and
hold by 7.3 ps at FF. In shift mode the least setup slack through a copy's
pins is 4,931.9 ps (``u_pipe0``, scan out) and hold is as in functional mode.
The figures rest on the SRAMs' typical-only model, so they are estimates.

The top's only timing exceptions are the management crossing and the two
asynchronous resets, described below. The partition has none beyond the case
analysis on ``scan_en``.

Power
-----

The partition's supply pins are its M5 straps, 33 for VDD and 33 for VSS,
0.12 um wide, each net every 2.976 um across the whole outline and over its
full height. Below them are M1 and M2 rails under every row, and the SRAMs'
M4 supply stripes, which take vias up to the straps. The partition has no
ring.

The top carries its grid on M8 and M9, with straps 1.6 um wide and each net's
every 5.4 um, M8 running along the band and M9 up it. Via stacks pass M6 and
M7 over the partitions and land on the partition's M5 straps wherever an M8
strap of the same net crosses them. Each port band has a VDD and a VSS strap
on M6, 0.544 um wide, that joins every M5 strap it crosses, because the
band's rows lie under an M8 strap of one net only. The top's supply pins are
its M9 straps.

The static drop may be 3% of the supply on each rail, shared between the
levels. The analysis holds each feed point at the supply, so the 3% counts
from the bumps down, and whatever the package and bumps drop comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.7 V (TT, where the sign-off analyses it)
     - measured, worst rail
     - run
   * - ``fdb_table``
     - 1%
     - 7.0 mV
     - 0.16%, VSS
     - table-69
   * - ``fdb_top`` with the partitions' power
     - 2%
     - 14.0 mV
     - 1.54%, VDD
     - top-34

The top's result rests on the project's own bump map, which the chip must provide
at least as densely. Each rail needs a bump every 50.4 um along the band and
every 50.4 um up it, with the two rails' bumps 25.2 um apart along the band.
Each bump is taken as a 16 um pad that touches every M9 strap of its rail
under it. The feed points are printed by ``scripts/feed_points.py`` from the
top's DEF into the top's sign-off configuration, and in the top's
coordinates they stand for these bumps:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres x (um)
     - bump centres y (um)
     - bumps
   * - VDD
     - 14.0, 64.4, 114.8, 165.2, 215.6, 266.0, 316.4, 366.8, 417.2
     - 25.2, 75.6, 126.0
     - 27
   * - VSS
     - 39.2, 89.6, 140.0, 190.4, 240.8, 291.2, 341.6, 392.0, 442.4
     - 25.2, 75.6, 126.0
     - 27

A sparser map, or a bump that reaches only one point of the grid, raises the
drop, and the top has 0.46% left of its share (release 2.2). The top has not been run
with another map. The sign-off command's notes give, for an M9 grid fed from
bumps 50 um apart, 2.7% of drop with one feed point a bump against 1.3% with
points under a 16 um pad. At twice the present strap pitch the top itself
dropped 3.1% on VDD. A chip whose map differs needs its own feed points in
the top's sign-off configuration and a new run of the top's drop check.

Power is measured by the sign-off at TT (0.7 V, 25 C) on the activity of the
sustained workload at the release's period (0.888 ns in 1.1, 0.800 ns in 2.0). Each SRAM is counted in two parts. Its own
Liberty charges 1.345 pJ on every edge of its clock pin, whether the macro is
enabled or not, and adds 0.13 mW of leakage, so each macro takes about 3.2 mW
at 0.888 ns whatever it does. The sign-off then adds the specification's
figure to every copy, 2.0 mW for a key SRAM (``fakeram_256x128``) and 0.8 mW
for a destination SRAM (``fakeram7_256x32``), as the partition's sign-off
limits give them. The top counts each partition with the total of the
partition's own sign-off, because the partition's timing views carry no
power.

``scripts/power_breakdown.py`` splits a sign-off's total by kind of instance
and fails unless the parts add up to it. Sequential cells are told by cell
name (flip-flops, latches and clock gates). The clock tree is the buffers
that clock tree synthesis names ``clkbuf`` and ``clkload``, which are exactly
the cells that the timer finds driving a clock, less the clock gates.

.. list-table:: ``fdb_table``, runs table-50, table-53 and table-63
   :header-rows: 1

   * - part
     - release 1.1 at 0.888 ns (mW)
     - release 2.0 at 0.800 ns (mW)
     - release 2.1 at 0.800 ns (mW)
   * - SRAMs, own Liberty (8 macros)
     - 25.48
     - 28.16
     - 28.15
   * - SRAMs, added (4 x 2.0 + 4 x 0.8)
     - 11.20
     - 11.20
     - 11.20
   * - sequential cells (1.1: 3,653 flip-flops, 22 clock gates; 2.0: 3,708 cells; 2.1: 3,708)
     - 3.51
     - 3.98
     - 3.92
   * - clock tree (1.1: 249 buffers; 2.0: 365; 2.1: 385)
     - 1.43
     - 1.84
     - 1.77
   * - other logic
     - 2.82
     - 3.70
     - 3.57
   * - total, as the sign-off reports it
     - 44.44
     - 48.88
     - 48.61

.. list-table:: ``fdb_top``, runs top-16, top-19 and top-29
   :header-rows: 1

   * - part
     - release 1.1 at 0.888 ns (mW)
     - release 2.0 at 0.800 ns (mW)
     - release 2.1 at 0.800 ns (mW)
   * - ``u_pipe0`` to ``u_pipe3`` (1.1: 44.44 each; 2.0: 48.88 each; 2.1: 48.61 each)
     - 177.75
     - 195.51
     - 194.43
   * - spine's sequential cells (1.1: 2,823 flip-flops, 40 clock gates; 2.0: 2,863 cells; 2.1: 3,033)
     - 0.95
     - 1.05
     - 1.27
   * - clock tree (1.1: 349 buffers; 2.0: 377; 2.1: 361)
     - 0.89
     - 1.03
     - 1.05
   * - other logic
     - 0.65
     - 0.59
     - 0.55
   * - total, as the sign-off reports it
     - 180.24
     - 198.17
     - 197.30

The static drop of each level is judged at that same sum, instance by
instance, with the added SRAM figures and each partition's total included.
The figures rest on the SRAMs' typical-only model, so they are estimates.

Resets
------

``rst_n`` may be asserted asynchronously at the top port. It clears the
spine's two-flop reset synchronizer (``fdb_reset_sync``) at once and is
released through it. Five flip-flops of equal depth follow, one for each
partition and one for the spine, and each partition registers its reset
again at its pin, so the four copies leave reset in the same cycle. After the
release every copy clears its eight SRAMs (256 cycles), raises ``sts_ready``
258 cycles after the release of its ``rst_n`` and then ``lkp_ready`` at its
first lookup slot. ``lkp_ready`` stays low in all four pipes until then.

From release 1.1 on, a core reset cancels no lookup that was accepted before
it. The forwarding stage gets ``res_valid`` exactly eight cycles after every
accepted lookup, as a miss with every other result bit low where the reset
cut the lookup off, and ``lkp_ready`` falls in the cycle after the spine's
distribution register. The management side sees the reset for certain when
``rst_n`` is low at 14 rising edges of ``clk``, at least 10.4 ns. A shorter
pulse may pass unseen there, and an access raised just after it then ends
with ``mgmt_error``. "Nunivak-FDB interface, Resets" gives the cycles.

``rst_mgmt_n`` has its own synchronizer on ``clk_mgmt`` and resets only the
management side of the crossing. Either reset may be asserted alone, and the
rules for an access around each are in "Nunivak-FDB interface, Resets".

The top's constraints bound every path from ``rst_n`` and ``rst_mgmt_n`` to
one core period (800 ps, ``set_max_delay -ignore_clock_latency``) and drop
their hold checks, since the synchronizers stand in for removal. The chip
therefore needs no timing relation between either reset and the clocks.

Management port
---------------

The management port is a four-phase handshake on ``clk_mgmt`` (10 ns,
asynchronous to ``clk``). The master drives ``mgmt_write``, ``mgmt_addr``
and ``mgmt_wdata``, raises ``mgmt_req``, and holds all four until
``mgmt_ack`` rises. Its pins take 4.5 ns of budget each way against
``clk_mgmt``, with a BUFx2 driver and a 10 fF load on the outputs assumed.

Inside the spine only single levels are synchronized, each through the
two-flop wrapper ``fdb_sync``. They are the request, the acknowledge, the
core's busy level and each domain's reset as the other sees it. The command
fields and the read data cross as registers held while the synchronized
level crosses. The top's constraints bound every path between ``clk`` and
``clk_mgmt`` to one core period (800 ps) and drop their hold checks. The
chip's management master runs on ``clk_mgmt`` and needs no synchronizer of
its own, because the crossing to ``clk`` lies inside the top.

Metal revision
~~~~~~~~~~~~~~

A part tells its revision by ``ID``. Releases 1.0 to 2.2 read 0x4644_4201;
release 2.3, a change in metal and vias alone on 2.2's base layers, reads
0x4644_4202, so software reads the low byte as the revision. The metal
revision adds one function, ``STATUS`` bit 4 "uncorrectable seen", which is
set by any pipe's uncorrectable read and cleared by the ``STATUS`` read that
returns it ("Nunivak-FDB interface", Uncorrectable seen). Control software
can poll that one bit in place of the four ``PIPE_COUNT`` k = 1 counters,
and must read the counters after a management reset, which can lose a value
that a read returned. Nothing else changes for integration: ports, pins,
outline, timing views, budgets and constraints are 2.2's, and the partition
views are byte-equal to 2.2's.

Scan
----

The top has 18 chains, all shifted with ``scan_en`` high. In shift mode
``clk`` and ``clk_mgmt`` run at 10 ns (100 MHz), every clock gate is open
through its test enable (``scan_en``), and every top port takes 4.5 ns
outside. In functional mode ``scan_en`` must be held low, and the chain ends
are still timed at 100 ps outside, so they need no exception.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - clock
     - flops each
   * - 4N to 4N+3
     - the four chains of ``u_pipe<N>``
     - ``clk``
     - 933 each (16, 14, 8 and 8 of them spares)
   * - 16
     - the spine's core registers
     - ``clk``
     - 2,965 (76 spares, one of them the flag of release 2.3)
   * - 17
     - the management side of the crossing
     - ``clk_mgmt``
     - 90

The lengths are those that the scan-shift run of the top traces
(``make scan-shift LEVEL=fdb_top``) on release 2.2's layouts (runs table-66
and top-32). The plan derived about 2,550 flops for chain 16 from the
spine's first synthesis ("Nunivak-FDB plan, Clocks, resets and modes"), and
the built chain is longer. Chain 16 sets the shift, 2,965 cycles or 29.7 us a
load at 100 MHz. Chains 0 to 16 shift out the complement of what was shifted
in and chain 17 does not, and the pattern generator must allow for it; the
inversion follows the chain's order, which the stitcher draws from the
placement. Synchronizer flops stand in no chain; spare flip-flops stand in
every chain of ``clk``.

Spare cells and metal-only fixes
--------------------------------

From release 2.2 both levels carry spare cells for fixes made in metal and
vias alone: 23 clusters (322 cells) in each partition and 38 (532) in the
top, placed and fixed at the floorplan ("Nunivak-FDB plan", Release 2.2,
Spare cells). A cluster holds ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO22x1``, two
``SDFHx1`` scan flip-flops and its own ``TIELOx1`` and ``TIEHIx1``, all RVT.
No function cell of the partition lies farther than 15 um from a complete
cluster, and none of the top farther than 20 um. The hand-off carries a spare
list for each level (``fdb_table_spares.tsv``, ``fdb_top_spares.tsv``): type,
instance, position and orientation, cluster and, for a flip-flop, its clock
leaf, generated from the final DEF. A partition's spares are inside its
abstract and are used in the partition's own database.

A metal-only fix uses them so:

- No cell is added, moved, resized or removed. The fix reconnects pins of
  existing cells: a spare's inputs leave the cluster's tie nets
  (``spare_<cluster>_lo`` and ``_hi``) for the nets of the fix, and its open
  output joins the net it drives. A function cell that the fix replaces keeps
  its place, its inputs go to the nearest cluster's tie net and its output is
  left open.
- A spare flip-flop keeps its clock leaf and its scan enable and scan chain
  connections; only its D and Q change, so the fix stays testable and the
  chains keep their lengths.
- Only the touched nets are rerouted, on the routing layers that the level
  uses (M1 to M5 in the partition, M1 to M7 in the top), and the fix is timed
  and checked like a layout of its own.

The sign-off judges such a fix with its frozen check, from a configuration
of the fix's own whose start is the routed database of the release: the base
layers (the same cells in the same places, fill too), the pins, the outline
and the ports must be unchanged, and the check reports the cells added,
removed, resized and moved and the nets rerouted. Equivalence with the
synthesized netlist, routing, DRC, LVS and slack are judged as for a
release. The partition's trial of such a fix is recorded in the run records.

Release 2.3 made such a change at the top, with 15 spares of spine
clusters 4 and 5 on the routed 2.2 top ("Nunivak-FDB plan", Release 2.3).
Release 2.5 changes the spine's logic beyond what spares can hold, so its
top is laid out again from the release RTL, and every spare of the hand-off
is free again. Every function cell of the top lies within 17.58 um of a
spare cluster, against the 20 um of the plan, and within 18.7 um of a free
spare of each type (``make spares``, run top-45).

The spares' inputs are constant and their flip-flops capture a constant, so
they cost their leakage and the clock power of their 46 (partition) and 76
(top) flip-flops, which the sign-off's power figure includes.

Estimates and open items
------------------------

The SRAMs have a typical view only (0.7 V, 25 C), so these figures are
estimates:

- SRAM timing, that is the 218 ps clock-to-output and the setup and hold at
  the SRAM inputs (derated by 10% instead of 5%), with every slack through
  the macros. In release 2.2 this covers the partition's +32.1 ps of setup
  (run table-69, the database of table-66) and the flat +25.4 ps setup and
  +7.3 ps hold (run top-34); in release 2.1, +31.7 ps (run table-63) and
  +26.5 / +5.2 ps (run top-27).
- Power, 48.7 mW a partition and 198.5 mW in all in release 2.2 (48.6 and
  197.3 mW in 2.1), of which the SRAMs' own Liberty power and the
  specification's added figures make 39.3 mW in each partition, and the
  spares 0.07 mW in each partition.
- The static drop, 0.16% in the partition and 1.54% at the top in release
  2.2 (0.37% and 1.22% in 2.1), which rests on that power and, at the top,
  on the project's own bump map. The partition's figure follows where the
  SRAMs' own clock buffers land against the one-sided rail stubs beside the
  destination SRAMs (runs/fdb_table-17-drop-across-releases.rst). At the top
  the VSS drop at ``u_pipe0``'s centre, set by the partitions, is 1.22% as
  in 2.1, and the worst is now the VDD drop in the north port band over
  ``u_pipe3`` at an input buffer, as in 1.1 (1.70%): the largest cell within
  6 by 3 um of the node is a clock leaf buffer of the strip's spare
  flip-flops (6.1 of 41 uW there). That cause was read off the power report,
  not tested by a layout without it.

These stay open ("Nunivak-FDB", Status):

- The partition starts at 42.0% utilisation, not the specification's 52%.
  The SRAMs and their channels set the outline's floor. Three floorplan
  topologies were tried, and none routed a smaller outline within 1.4:1
  (runs/fdb_table-09-floorplan-trials.rst).
- The top's drop is judged from the project's own bump map, and the chip's
  real map may differ.

Flat timing and the partition alone read the same hold inside a partition,
within 0.01 ps on every internal end, because the clock reconvergence
pessimism removal returns what the top's tree adds. The flow reads the
partition's setup about 24 ps under sign-off, from joint switching in its
timer and from its own extraction (records fdb_table 08 and fdb_top 06).
