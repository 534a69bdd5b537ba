Partition 14: the scrub's write-back, held pins and the band passage (release 2.1)
==================================================================================

Release 2.1's plants sweep (``make plants-sweep``, record fdb_top-09) failed at three of its 111
core periods, 0.702, 0.704 and 0.772 ns, on release 2.0's RTL as well: the run's lookup of a planted
word read it without error. The scrub had read that bucket clean in the frame of the plant, and its write-back, 2.1 to 2.3 ns
after the plant, wrote the word that it had read over the planted one. Record fdb_top-09 put this
down to the locked run's own race. It is the RTL's: the partition's decision wrote back every word
that the scrub could read, corrected or not, while the plan's frame section asks only that the scrub
write back a corrected word. A soft error that strikes a bucket between the scrub's read and its
write slot was lost the same way, without a count.

RTL change
----------

``fdb_table_decide``: the scrub writes its bucket back only when the read corrected a bit of the
key or destination word, data or check. A clean word is left as read; an uncorrectable one is still
not written and raises DELETE_BUCKET. No port, pin, stage or budget changes, and the SRAMs see fewer
writes. The table and interface notes state the rule.

Checks
------

- ``make plants-sweep``: all 111 points pass, 20 of 20 phase bins of the management clock filled.
- Bench run ``survivors``, new test "clean scrub reads": 40 trials, each pipe at ten plant times, plant
  one of six errors (two double-bit, four single-bit in data and check bits) in one pipe's copy of an
  unused bucket in the cycle before the scrub reads it and 0 to 8 cycles after, then check at the
  ports that the next reads find it: error flags, the pipe's corrected or uncorrectable count, and
  ``DELETE_COUNT``. The plant before the read shows that each trial is lined up with the scrub. On a
  copy of the RTL with the old rule it fails with 24 errors at both clocks, at 0 to 5 cycles after the
  read::

      ERROR cycle 110290: clean scrub read, pipe 1, sub-table 2 bucket b2, destination data bit 12
      planted 2 cycles from the read: pipe 1 counted 0 corrected words, expected 2

- ``make sim`` passes all 16 runs at 0.800 ns (25.5 s) and at 0.888 ns (16.9 s).
- The partition's equivalence check (``make equiv-table``) proves the placed netlist equal to the RTL.

Partition layout
----------------

The partition's netlist changed, so it was laid out again at 0.800 ns with the 2.0 floorplan, grid and
constraints. The outline stands at the macros' floor, so the synthesized area moves nothing.

Pins. The pin placer's choice follows the netlist: on the new netlist it put 292 of the 300 signal pins
elsewhere than release 2.0 (``lkp_fid[0]`` 5.9 um west, for one). The floorplan now places every pin on
its rectangle in the committed abstract (``views/fdb_table.lef``) and fails if a port has no rectangle
or more than one, if the abstract names a pin that the design lacks, or if a pin lands off its
rectangle. It was seen to fail on an abstract without ``lkp_fid[0]`` and on one with a second
rectangle for ``clk``::

    held pins: 1 ports without a pin in /tmp/bad_missing.lef ({lkp_fid[0]}), 0 pins of no port ()
    held pins: clk has 2 rectangles in /tmp/bad_two.lef

The abstract and both pin maps built from the new database equal the committed ones byte for byte;
the sign-off's ``rebuilt`` check compares them.

Congestion. Record fdb_top-10 placed table-52's overflow at the west mouth of the band between the
SRAM rows, beside the last destination SRAM (x 44.5 to 53 um), where the learn queue's registers, pulled
west by the key compares, sat and its key buses crossed the only east-west passage on M2 and M4. The
new netlist put 139 of the queue's 997 named cells west of x 56 um, 120 of them in the band (x 32 to
56, y 44 to 56). Trials, all from the held pins:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (last overflow; tightest area)
     - flow setup / hold (ps)
   * - table-56
     - pins by the placer (not kept)
     - place 16, route 1 edge; (51.3, 51.3) um 123%, 6.9% of the die over 100%
     - +34.7 / +13.6
   * - table-57
     - held pins, no other change
     - place 14, route 1; at placement (52.4, 50.2) um 117%, 4.6%
     - +10.5 / +10.1
   * - table-58
     - the queue's cells in a region east of 56 um, the whole core height
     - placement stopped: the placer closes every region to other cells, which then needed 107.6% of
       the rows outside it
     -
   * - table-59
     - the queue's cells in a region at the east edge (72 to 99 um, 2.2 to 55 um)
     - place 14; (46.7, 42.2) um 134%, 10.8% over 100%
     - -67.4 at placement
   * - table-60
     - soft placement blockage over the mouth, 44.0 to 56.0 um by 44.2 to 56.2 um
     - place 14, route 4; (77.5, 91.2) um 118%, 5.1%
     - +41.7 / +10.8
   * - table-61
     - the same blockage taken from the SRAMs: the last destination SRAM's west halo to 2.5 um east of
       it, between the SRAM rows
     - place 3, route 5; (75.2, 79.8) um 117%, 4.4%
     - +26.5 / +12.3

A region keeps the queue east but crowds the rest of the logic into the west channels. The soft
blockage keeps every cell out of the mouth and lets the placer choose: the queue's cells west of 56 um
fell from 139 to 72, and its centroid moved from (70.6, 31.7) to (78.6, 31.6) um. The passage no longer
holds the tightest area; that is now in the north key channel between key SRAMs 2 and 3, where the
lookup pins enter. The last global route overflows on 5 edges, release 1.1's figure,
and detailed routing ends with no marker. Table-61 is release 2.1's partition. The difference between
table-60 and table-61 (15 ps of flow setup for a box 0.1 um apart) is the placer's, not the box's.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - flat setup / hold (ps)
     - finding
   * - top-26
     - on table-61's views, 2.1 scripts
     - +26.1 / +5.1
     - +26.1 / +5.1
     - north inputs need 412.6 ps of 400 (``u_pipe0``, ``u_pipe3``)
   * - top-27
     - hold repair spares input chains too
     - +27.2 / +3.1
     - +26.5 / +5.2
     - north inputs 357.3 to 358.1 ps in three copies, 413.3 at one pin of ``u_pipe3``

In top-26 the north inputs of the outer copies needed 412.6 ps outside the partition, against the
budget of 400, with setup met by 91.2 ps at the pins. The flat paths showed two hold buffers from the
ECO's hold repair between the port buffer and the partition pin::

    796.5 ^ pipe0_lkp_mac[21] (in)
    822.0 ^ input3081/Y (BUFx2_R)       port buffer
    846.8 ^ hold4205/Y (BUFx2_R)
    874.9 ^ hold4775/Y (BUFx2_R)        driver of the pin: outside 412.6
    930.7 ^ u_pipe0/rebuffer2362/Y

The ECO stage found no hold violation and padded 743 ends that met hold by less than its margin, as the
output chains had been padded in release 2.0. The top's hold repair (``repair_hold_sparing_port_chains``
in the top's flow library) now leaves out each chain of single-input cells from an input port to a
partition pin whose pin meets the margin, as it did for output chains: 292 chains at the tree stage and
291 at the ECO. In top-27 three copies need 357.3 to 358.1 ps. In ``u_pipe3`` the pin ``lkp_fid[8]``,
which the ECO's hold repair found under its 3 ps margin on extracted wires (it found one such end,
and this pin's chain was the one not left out) and padded with two buffers, needs 413.3 ps. The commit that made the change put that repair
at the tree stage; the databases show the two buffers first in the ECO's. The outer copies clock 15.6
to 16.0 ps after the top's mean at FF, which the inputs' minimum budget of 0 ps does not allow for;
that is a likely cause, not checked.
That is 13.3 ps of the partition's input budget spent by the top at one pin, with setup met by 90 ps
in flat timing; it is listed as open.

Sign-off
--------

The first whole sign-off with ``--record`` (runs table-62 and top-28) passed the partition, then
failed the top on ``levels`` alone: a make change made between the two levels (the fast-corner views
joined each layout step's stamp) laid the partition out again before the top's step. The database came
out equal, DEF for DEF, but the GDS was written again with new dates, so no partition run had judged
that GDS. Nothing else failed. The top's power and drop in that run left out the partitions' power, as its
note said (2.9 mW, 0.67%).

The second, at commit e550c82 with nothing rebuilt (runs table-63 and top-29), gave ``SIGNOFF PASS``
at both levels, and the project's own checks passed::

    SIGNOFF PASS fdb_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS fourstate
    PASS scan-shift
    PASS slvt-top
    PASS flat-timing

.. list-table::
   :header-rows: 1

   * - figure
     - partition (table-63)
     - top (top-29)
   * - setup / hold (ps)
     - +31.7 / +12.3 (flow +26.5 / +12.3)
     - +33.1 / +5.0 (flow +27.2 / +3.1)
   * - mutants, all / control
     - 93.3% / 85%, survivors 23, 27, 93, 98, 99 as before
     - 96.7% / 85%, survivors 24, 101, 102, 110 as before
   * - lines / branches covered
     - 99.8% / 99.4%
     - 97.9% / 96.7%
   * - power (mW)
     - 48.61
     - 197.30, the four partitions at 48.61 each
   * - static drop
     - 0.37% (VSS, at a clock buffer by the last destination SRAM's north-west corner; 0.21% in 2.0)
     - 1.22% (VSS at ``u_pipe0``'s centre, as in 2.0)

The partition's setup fell from +52.9 to +31.7 ps against table-52 with the new placement; the
flow's worst path runs from the broadcast key register into the SRAM address registers. Flat timing of the databases
(``make flat-timing``): +26.5 ps setup, +5.2 ps hold, partitions' registers +9.1 to +16.0 ps from the
top's mean, 95,157 standard cells, SLVT 5.1%.

At 0.888 ns (``make grade-table`` and ``make grade-flat GRADE_PS=888``): +114.5 ps in the partition,
+114.5 ps setup and +5.2 ps hold flat, all 38,472 endpoints met, and shift mode met. These figures rest
on the SRAMs' typical-only model and are estimates.

Release run
-----------

A clean checkout of commit 084801f with an empty build folder (``make signoff
SIGNOFF_FLAGS=--release``, 28 minutes; runs table-64 and top-30) rebuilt both levels to DEFs equal to
those of the recorded run and gave ``SIGNOFF PASS`` at both levels under the release bars, the lock
and the records compared (20 and 21 figures within 2%). The project's own checks passed, ``make
handoff`` gathered its 21 files, and ``make handoff-bad`` failed both bad packages, as it must::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff check: PASS, 21 files of commit 084801f327c9 in build/handoff
