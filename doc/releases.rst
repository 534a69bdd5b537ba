Nunivak-FDB releases
====================

Nunivak-FDB was signed off at 0.888 ns in releases 1.0 and 1.1 and at
0.800 ns in releases 2.1 to 2.5. Release 2.0 took the block to 0.800 ns but
failed its sign-off under the release bars, on the ``plants`` run alone.

Release 1.0 froze the RTL at commit 93059c2, release 1.1 changed
``fdb_table`` and ``fdb_table_queue`` by a functional ECO from ``eco/`` on
release 1.0's routed databases, release 2.0 moved those two modules into
``rtl/`` and changed the learn path's compares, and release 2.1 changed the
spine's handling of recovery deletes and the partition's scrub write-back
(see Release 2.1). Release 2.2 keeps release 2.1's RTL, release 2.3 changed
the top in metal alone, and release 2.5 changes the spine and lays the top
out again. Each release
builds from its own commit, which the README gives with the release's
clock, verdict and runs ("Nunivak-FDB", Releases).

Release 2.5
-----------

Release 2.5 mends the fault that release 2.4's bench found: a learn that
waited at its pipe's ``lrn_`` pins while an insert of its key landed was
written with its own port and counted in ``LEARN_COUNT``, against
"Nunivak-FDB interface", Learning. The spine now drops it and counts it in
``DUPLICATE_COUNT`` ("Nunivak-FDB spine", Duplicates). The partition's RTL,
constraints, layout and views, the limits, release 2.3's patch, the bench's
other checks and ``ID`` 0x4644_4202 are release 2.4's.

What changed, and why:

- The stale flag that each pipe keeps for a request held at its pins was
  set only for a DELETE_BUCKET identical to grant B. A learn that waits
  there behind its pipe's occupied input or check register outlasts grants
  A and B, which were the only ones compared with it. The flag is now also
  set in phase 1 for a learn whose key B inserts. The key compare reads the
  pipe's input register, which now also loads while a request waits at the
  pins. A compare hung on the pins put the spine outputs up to 63 ps over
  their 350 ps budget, and a copy of the keys (232 flip-flops) did not fit
  the held spine (runs/fdb_top-14-pins-learn.rst).
- The case that failed alone in release 2.4 now runs in the ``learning``
  run of both levels' sign-off and checks ``DUPLICATE_COUNT`` too. It fails
  on release 2.4's RTL and passes on 2.5's (runs/fdb_top-14-pins-learn.rst).
- The top is synthesized from the release RTL and laid out again on the
  held die, rather than patched with spare cells, so that make builds it
  from its RTL with no hand-drawn patch to prove. Release 2.3's
  metal-only stage, its proof and its wire check leave the build; their rules
  are in ``flow/metal_top.mk`` and run at commit 4e97336.
- Continuous integration runs the top's mutants again.

The release run from a clean checkout of 37bc638 with an empty build
folder (``make signoff SIGNOFF_FLAGS=--release``, 42 minutes beside mutant
draws of other seeds; runs table-78 and top-45) gave ``SIGNOFF PASS`` at
both levels, with the lock and records compared (the top's figures recorded
from run top-44, whose DEF the release run rebuilt), the partition's DEF
equal to release 2.3's, and the project's own checks passing. ``make
handoff`` (23 files), ``make handoff-bad`` and ``make flag-mistakes`` (all
nine planted copies fail the sign-off's bench) passed on the same checkout.

Lines from the release run's reports::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 1000 s
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  bench        16 of 16 items passed, 636 s
    SLVT share: 3.9% of 97391 function cells, within the limit of 28%
    SPARE COVERAGE PASS fdb_top: 38 complete clusters, worst distance 17.58 um, limit 20 um

.. list-table:: The top, release 2.4 against 2.5 (sign-off and ``make flat-timing``)
   :header-rows: 1

   * - figure
     - 2.4 (top-42)
     - 2.5 (top-45)
   * - setup SS, hold FF
     - +35.6 ps, +7.2 ps
     - +57.4 ps, +7.9 ps
   * - flat setup, hold
     - +25.4 ps, +7.3 ps
     - +25.4 ps, +8.6 ps
   * - flat at 0.888 ns, setup and hold (top-44, the same DEF)
     - +113.4 ps, +7.3 ps
     - +113.4 ps, +8.6 ps
   * - spine outputs outside the partition, worst copy, of 350 ps
     - 267.8 ps (2.2's flat record)
     - 325.5 ps
   * - synthesized cells, cell area
     - 11,831, 2,398.4 um2
     - 11,815, 2,397.8 um2
   * - wire length
     - 156,113 um
     - 165,082 um
   * - static drop of the 2% share
     - 1.54%
     - 1.50%
   * - power at the sustained workload
     - 198.5 mW
     - 198.7 mW
   * - spare coverage, spare share
     - 17.58 um, 3.4%
     - 17.58 um, 3.4%
   * - mutants on the sign-off's draw, all / control
     - 96.7% / 85%
     - 96.7% / 85%
   * - mutants, seeds 2 to 6 pooled, all / control
     - 134 of 150 / 84 of 100
     - 134 of 150 / 84 of 100

Release 2.4
-----------

Release 2.4 changes the bench alone, so that it guards the 2.3 design on
every mutant draw and not on the sign-off's own draw only ("Nunivak-FDB
plan", A stronger bench on the 2.3 design). The RTL (``rtl/`` and
``eco/rtl.patch``), both SDCs, every flow script, both layouts, the limits,
the hand-off views and ``ID`` 0x4644_4202 are release 2.3's, since the
silicon is 2.3's. Both layouts rebuild to release 2.3's DEFs.

What changed, and why:

- A review draw of the top with ``--seed 2`` caught 76.7% against the 85%
  bar on release 2.3's bench, and the draws with ``--seed 3`` to ``6``
  caught 70% to 80%. A later job that pushes power or area changes logic
  that the bench must then catch, so the bar has to hold over draws.
- Nine guards run after the existing tests of nine runs (``tb/fdb_tb_guard*.svh``),
  so the sign-off keeps its twelve runs and their names: occupancy counts,
  the learn queue's compares and order, its stale and duplicate checks, the
  spine's in-flight correction, resets meeting accesses and commands,
  register decode and counters, the write decision, the command's index and
  the scrub's write-back, and SEC-DED decode and merge. Each drives and
  checks the block's ports alone. The twelve runs took 28.0 s together on
  a first measurement and 40.2 s on the release's bench on a quiet machine
  (47 s in the release run beside the draws; 13.5 s in 2.3), so the bench's
  40 s is not met with margin (open). No check of release 2.3 was removed,
  loosened, reseeded or reordered (runs/fdb_top-13-bench-guard.rst).
- Release 2.3's flag is now found at the ports by a relative check: a
  planted lookup report swept across a ``PIPE_COUNT`` read and a ``STATUS``
  read from the same idle port and ``clk_mgmt`` phase must change at the
  same step. The sign-off's bench now fails on a copy with the flag set one
  cycle late, which 2.3's passed, and on the eight other planted copies
  (``make flag-mistakes``).
- A guard found release 2.3 writing a learn that waited at its pipe's
  ``lrn_`` pins while an insert of the same key landed (all copies take the
  later port, and ``LEARN_COUNT`` counts one write too many), against
  "Nunivak-FDB interface", Learning. The case stays in the bench, failing,
  as ``make sim-findings``, outside the sign-off's runs. The design is not
  changed in 2.4; the fix is a later release.
- "Nunivak-FDB interface" now says which learns the pipe's queue drops and
  that those drops are counted nowhere, that a refused access near the end
  of a core reset follows what the management side has seen, that the core
  reset clears the command result, how ``mgmt_ack`` behaves after a short
  management reset, and that the latency of the first access after
  ``rst_mgmt_n`` is not fixed.

The release run from a clean checkout of 4e97336 with an empty build
folder (``make signoff SIGNOFF_FLAGS=--release``, 58 minutes beside the
draws; runs table-76 and top-42) gave ``SIGNOFF PASS`` at both levels, with
the lock and records compared, both DEFs equal to release 2.3's and the
project's own checks, ``make handoff`` and ``make handoff-bad`` passing. No
recorded figure moved, so no ``--record`` run was made.

.. list-table:: Mutants caught (records fdb_top 13 and fdb_table 18)
   :header-rows: 1

   * - draw
     - 2.3's bench
     - 2.4's bench
   * - partition, sign-off's draw (all / control)
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - partition, seeds 2 to 6 pooled
     - 129 of 150 (86.0%) / 80 of 100
     - 139 of 150 (92.7%) / 90 of 100
   * - top, sign-off's draw
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - top, seeds 2 to 6 pooled
     - 113 of 150 (75.3%) / 76 of 100
     - 134 of 150 (89.3%) / 84 of 100

Lines from the release run's reports::

    PASS  mutants      2 of 2 items passed, 1757 s
    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdb_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's seed-3 draw alone stays under the 85% bar (25 of 30); its five
survivors are four arguments and one reserved place's order that no case
reaches.

Release 2.3
-----------

Release 2.3 is a function change made in metal and vias alone, at the top,
on release 2.2's routed databases ("Nunivak-FDB plan", Release 2.3). It
adds ``STATUS`` bit 4 "uncorrectable seen" and makes ``ID`` read
0x4644_4202, whose low byte tells the metal revision from releases 1.0 to
2.2 ("Nunivak-FDB interface", Uncorrectable seen). Everything else is 2.2's:
ports, pins, frame, latencies, rates, period, derates, budgets, the
partition's constraints, both outlines, the grid and the limits.

What changed, and why:

- RTL and bench. ``rtl/`` and ``tb/`` stay as release 2.2 has them, and the
  base layers of both levels are rebuilt by make from them, byte for byte
  (both DEFs equal 2.2's). The change is ``eco/rtl.patch`` and
  ``eco/tb.patch``, which make applies to a copy in the build folder. The
  flag is written with a synchronous clear, because its register is a spare
  flip-flop without a reset pin. The bench checks the flag at the ports at
  the end of the ``registers`` and ``resets`` runs, after their existing
  checks, and its model gains the flag.
- The patch, drawn by hand at the inputs of the four changed registers on
  the routed 2.2 top, keeps every 2.2 cone and adds terms at its end. It
  uses 14 logic spares and one spare flip-flop of spine clusters 4 and 5
  and reuses eight nets that the database already drives, each proved equal
  to its function first (``make metal-proof``). No cell was added, removed,
  resized or moved; 30 nets were routed again, on M2 to M4, and every other
  net keeps its wires (``make metal-wires-top``;
  runs/fdb_top-12-metal-change.rst).
- The top's final database is the metal stage's output
  (``build/fdb_top_metal/final``), which the sign-off, scan shift, flat
  timing, the SLVT share, the spare list, the pictures and the hand-off
  read. The sign-off proves it equal to the 2.3 RTL resynthesized with the
  release's settings, and its frozen check compares it with the routed 2.2
  top.
- The partition was not reopened: its DEF, netlist, parasitics, database and
  views equal 2.2's by hash, and its GDS does too once the stream dates are
  set aside.
- The spare list marks the spares that a change used, with their new nets.
  The 20 um coverage stays on the 2.2 base layout; on the 2.3 layout the
  nearest free spare of each type is reported with no limit (``make
  spares-free``), up to 33.1 um from a function cell between the two used
  clusters.
- The top's static drop rise of 2.2 (1.22% to 1.54%) was traced with drop
  runs on copies of the 2.2 top: the spare flip-flops' clock in the north
  band gives about 2.5 of the 4.0 mV rise at the worst node and the
  partition's heavier ``lkp_fid`` and ``lkp_port`` pin load about 1.3 mV;
  with both taken out the figure is 2.1's (runs/fdb_top-11-drop-spares.rst).
- The README became a short hand-off README, and the release histories
  moved into this document.

.. list-table:: Release 2.2 against release 2.3
   :header-rows: 1

   * - figure
     - 2.2 (table-69, top-34)
     - 2.3 (table-72, top-38)
   * - partition setup, hold (ps)
     - +32.1, +12.1
     - +32.1, +12.1
   * - top setup, hold (ps)
     - +36.1, +7.2
     - +35.6, +7.2
   * - flat setup, hold (ps)
     - +25.4, +7.3
     - +25.4, +7.3
   * - flat at 0.888 ns, setup and hold (ps)
     - +113.4, +7.3
     - +113.4, +7.3
   * - power, partition and all (mW)
     - 48.7, 198.5
     - 48.7, 198.5
   * - static drop, partition and top
     - 0.16%, 1.54%
     - 0.16%, 1.54%
   * - mutants, partition and top (all / control)
     - 93.3% / 85%, 96.7% / 85%
     - 93.3% / 85%, 96.7% / 85%
   * - top synthesis cells
     - 11,804
     - 11,831 (the 2.3 RTL; the layout keeps 2.2's cells)
   * - spares used
     - none
     - 15 of the top's 532
   * - frozen against the routed 2.2 top
     - 
     - 0 cells added, removed, resized or moved; 30 nets rerouted

Sign-off of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit 01377b5, from a clean checkout with an empty build
folder (``make signoff SIGNOFF_FLAGS=--release``, 27 minutes; runs table-73
and top-39), gave at the top::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 40 s
    PASS  slack        42 of 42 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 164 s
    PASS  rtl          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdb_top: 31 passed; not applicable: antenna, rebuilt, faults

and ``SIGNOFF PASS fdb_table: 30 passed`` at the partition. Its figures equal
those of table-72 and top-38. ``make handoff`` gathered 23 files (the top's
GDS, netlist, parasitics and spare list from the changed database; the
partition's views byte-equal to 2.2's), and ``make handoff-bad`` passed. CI
passed its 18 steps at that commit, with an empty home folder. The figures
were then written to runs/signoff.csv by a whole sign-off with ``--record``
at 6d38aff on the same databases (runs table-74 and top-40, SIGNOFF PASS).

Release 2.2
-----------

Release 2.2 adds spare cells for metal-only fixes to both levels, holds the
top's outline at release 2.1's die, and keeps the top's hold repair within
the partitions' input budgets. RTL, function, ports, pin positions, frame,
latencies, rates, period, derates, the 2.0 budgets, the partition's
constraints, floorplan and grid are release 2.1's ("Nunivak-FDB plan",
Release 2.2; runs/fdb_table-15-spares.rst).

What changed, and why:

- Spare cells. Release 2.1 held none, so any later fix changed the base
  layers and sent both levels back through placement. A floorplan script
  (``flow/lib/spares.tcl``) finds its regions by query and places and fixes
  clusters of one recipe before global placement: ``INVx1``, ``INVx4``,
  ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
  ``XOR2x1``, ``AO22x1``, two ``SDFHx1`` scan flip-flops and the cluster's
  own tie cells. The partition has 23 clusters (322 cells) in its key-pair
  and destination-pair channels, the band and the area east of the
  destination SRAMs; the top has 38 (532 cells) in the spine, the repeater
  channels and the north and south port-buffer strips. Each region's grid is
  derived from its size in the plan so that no function cell lies farther
  than 15 um (partition) or 20 um (top) from a complete cluster; the final
  layouts give 11.81 and 17.58 um at most. The flip-flops clock from the
  ungated clock root, take the scan enable and are stitched like every scan
  flip-flop (review H1, H2).
- The flow's repair, resizing and hold fixing never take, move or change a
  spare: all are fixed in place, logic spares and their tie nets are kept
  from repair, and the last step of each level stops if a spare moved,
  changed, or lost a tie, its clock or its scan enable. The flip-flops
  cannot be kept from repair, since the tree builder moves their clock pins.
- The trial metal-only change (runs/fdb_table-16-metal-trial.rst): on the
  routed 2.2 partition, ``make metal-table`` rebuilt an ``AND2x2`` from the
  spare beside it and re-drove a six-load net with a spare buffer, rerouting
  the 7 touched nets and no other. Its own configuration
  (``signoff/trial/fdb_table_metal.toml``) passed the sign-off's frozen check
  against the routed partition with base layers, pins, outline and ports
  kept (0 cells added, removed, resized or moved; 7 nets rerouted), and
  equivalence, routing, DRC, LVS and slack (+32.1 / +12.1 ps). The stage
  stays in the flow for the next fix.
- The budget miss of 2.1 (``u_pipe3``'s ``lkp_fid[8]``, 413.3 ps of 400): its
  cause was the top's hold repair, which padded the pin to its margin without
  regard to the budget. The partition's final step now lists each input's
  setup slack with its full budget, and after the top's hold repair an input
  keeps new buffers only while the top's slack at the pin stays above that
  figure. The outer copies' clock was left where it was, since an earlier
  clock is bounded by ``rst_n``'s budget (review H4). Every port group lies
  within its budget in every context, both modes, at SS and FF: the north
  inputs need 356.1 ps at most and the reset inputs 110.7 ps.
- The top's outline is held at 452.736 x 151.200 um (68,453.7 um2) by its
  floorplan script; it had followed the spine's synthesized area (67,996.5,
  68,061.8 and 68,453.7 um2 in 1.1, 2.0 and 2.1). The spine takes what the
  die leaves, 31.752 um against the 31.112 um that its area needs.
- The partition's drop across releases is explained from the analysis
  inputs (runs/fdb_table-17-drop-across-releases.rst): the grid, feed points,
  corner and activity source are the same; the figure follows where the
  SRAMs' own clock buffers, the largest standard cells, land against the
  one-sided rail stubs beside the destination SRAMs.
- ``recovery_window`` makes its first read from every pipe in turn: 126
  trials are added after the 242 of release 2.1, which run unchanged.
- New and mended checks: ``make spare-coverage`` and ``spare-coverage-bad``
  at both levels; the key-pair channels' placed density in the floorplan
  check; ``check-floorplan-top`` expects the port bands' M6 straps (it had
  failed since they were added); ``check-floorplan-bad`` must fail on each of
  its faults, not on a crash; the spare list of each level in the hand-off.

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.1 (table-63, top-29)
     - release 2.2 (table-69, top-34)
   * - spare cells: partition, top
     - none
     - 23 clusters (322 cells), 38 clusters (532 cells)
   * - worst distance of a function cell to a complete cluster
     - no cluster
     - 11.81 um (limit 15), 17.58 um (limit 20)
   * - partition worst setup / hold (ps)
     - +31.7 / +12.3
     - +32.1 / +12.1
   * - top worst setup / hold (ps)
     - +33.1 / +5.0
     - +36.1 / +7.2
   * - flat worst setup / hold (ps)
     - +26.5 / +5.2 (run top-27)
     - +25.4 / +7.3 (run top-34)
   * - north inputs outside the partition, worst (budget 400 ps)
     - 413.3 at one pin, 358.1 elsewhere
     - 356.1
   * - reset inputs outside the partition, worst (budget 200 ps)
     - 174.0
     - 110.7
   * - timing at 0.888 ns, flat setup / hold (ps)
     - +114.5 / +5.2
     - +113.4 / +7.3
   * - top die (um2)
     - 68,453.7, from the spine's synthesized area
     - 68,453.7, held by script
   * - partition global-route overflow (last iteration)
     - 5 edges
     - 1 edge
   * - mutants: partition all / control, top all / control
     - 93.3% / 85%, 96.7% / 85%
     - 93.3% / 85%, 96.7% / 85%
   * - power: a partition, whole block (mW)
     - 48.6, 197.3
     - 48.7, 198.5 (spares 0.07 a partition, 0.12 in the top)
   * - static drop: partition, top
     - 0.37%, 1.22%
     - 0.16%, 1.54%
   * - SLVT share
     - 5.1% of all cells
     - 3.8% of function cells
   * - cells as placed: partition, top logic, whole block
     - 20,026, 15,053, 95,157
     - 20,464, 15,571, 97,427 function cells; 322, 532, 1,820 spares
   * - sign-off verdict
     - SIGNOFF PASS, recorded and under the release bars
     - SIGNOFF PASS, recorded and under the release bars

Sign-off
~~~~~~~~

Release 2.2 is **signed off** at 1.25 GHz: the recorded sign-off at commit
4f03ee0 (runs table-69 and top-34) gave ``SIGNOFF PASS`` at both levels, and
the project's own checks passed. Release 2.2 is commit e98ee94. Its release run, on a clean checkout of
that commit with an empty build folder, rebuilt both levels to GDS and gave
``SIGNOFF PASS`` at both levels under the release bars (runs table-71 and
top-36, 28 minutes): the lock and the records compared, and both DEFs equal
to those of the recorded run. The project's own checks passed, ``make
handoff`` gathered its 23 files (the spare lists among them) with the
manifest, and ``make handoff-bad`` showed the check failing on a package with
a missing file and on one from another commit. CI (``.ci/run`` with an empty
home) passed 17 of 17 on the same commit. An earlier candidate, fbee71d,
passed the same release run (table-70, top-35) but failed CI's
``spares-bad``, whose bad copy was not bad enough; its generator was mended
and the release run repeated.

Closed by release 2.2, at 0.800 ns:

- RTL of both levels at full size (four sub-tables, eight SRAMs a partition,
  97,427 function cells and 32 SRAMs in all), release 2.1's.
- Spare cells at both levels, no function cell farther than 15 um
  (partition) or 20 um (top) from a complete cluster, on the scan chains and
  the clock tree, with their list in the hand-off; a trial metal-only change
  on the routed partition judged by the sign-off's frozen check with base
  layers, pins, outline and ports kept, and by equivalence, routing, DRC,
  LVS and slack.
- Every bench run at 0.800 and 0.888 ns, ``plants`` unchanged among them;
  the sign-off's bench, gate-level runs, coverage and mutants at both
  levels.
- Timing of both levels in both modes at every corner, flat timing in all
  four contexts at SS and FF, every port group within its budget in every
  context and both modes, and timing at 0.888 ns on the same databases.
- Layout of both levels: DRC, LVS by trace, routing, placement, grid, static
  drop, the partition's die-area goal, the top's die held at release 2.1's,
  equivalence of the final netlists with the RTL and RTL match (both pass
  with the spare flip-flops in, and list nothing about them), crossings, and
  the committed partition views against the ones just built (the abstract
  and pin maps byte-equal to release 2.1's).
- The project's own checks: four-state, scan shift through the top's 18
  chains, SLVT share, flat timing and spare coverage (``make signoff``).
- The three protocol models and their bad variants, and the learn queue's
  lockstep against release 1.1's.

Release 2.1
-----------

Release 2.1 changes the spine's handling of recovery deletes and the
partition's scrub write-back, and nothing else of the function, ports, pins,
frame, latencies, rates, budgets, partition constraints, floorplan or grid
("Nunivak-FDB plan", One recovery delete per bad bucket; 1.25 GHz signed
off). Both levels were laid out again, the partition with its pins held by
script at release 2.0's positions (runs/fdb_top-09-recovery-delete.rst,
runs/fdb_table-14-scrub-and-passage.rst).

What changed in the RTL, and why:

- The cause: in the ``plants`` run at 0.800 ns, pipe 0's lookup of a planted
  double-bit word raised DELETE_BUCKET (sub-table 3, bucket 37) in cycle
  65566 and left for the ``lrn_`` pins, and the scrub read the bucket in the
  next maintenance slot and raised it again in cycle 65568. The partition
  discards a repeat only in its read pipeline and places, and the spine
  merged two only when both waited at one grant, so both were broadcast.
  That cost a second write frame, a longer recovery hold, and a
  ``DELETE_COUNT`` that counted reads.
- The spine's grant history (A and B) holds the request kind and sub-table,
  and the input stage drops a recovery DELETE_BUCKET identical to one
  granted and not yet landed, or landing. The compare uses kind, sub-table
  and bucket, so another sub-table's bucket of the same index, or a
  DELETE_KEY of the all-zero key, never matches (review G2).
- A request held at a pipe's pins can outlast A and B, so each pipe keeps a
  stale flag, set when an identical DELETE_BUCKET lands while the request
  waits, and the take passes it to the input stage (review G1). The flag
  reads a register copy of the pins, so the pins' paths gain nothing.
- Such drops are merges and are counted nowhere. A read after the landing
  that finds the bucket bad again is a new error and is broadcast.
  ``DELETE_COUNT`` counts each bad bucket once each time it is found bad
  after its last clear ("Nunivak-FDB interface", Errors and recovery).
- The scrub wrote back every word that it could read, corrected or not. An
  error that reached a bucket between the scrub's clean read and its write
  slot, 2.1 to 2.3 ns later, was overwritten with the word read before it,
  which failed ``make plants-sweep`` at 3 of its 111 core periods (0.702,
  0.704 and 0.772 ns) and would lose a soft error the same way. The scrub
  now writes back only a word that it corrected, as the plan's frame
  section states; an uncorrectable word is still not written and raises
  DELETE_BUCKET.

Checks of the change: a third Murphi model (``make model``) with the scrub,
lookups at every SRAM phase, a request held at the pins and a second bad
bucket of the same index, whose five bad variants (``make model-bad``) each
find their error, release 2.0's rule among them; the bench run
``recovery_window``, which fails on release 2.0's RTL and passes on 2.1; and
``make plants-sweep``, which passes at all 111 core periods. For the scrub,
the survivors run's clean scrub reads plant an error in one copy of a bucket
in each cycle from just before the scrub's clean read to 8 cycles after it
and check at the ports that the next reads find it; they fail on the old
rule (24 errors) and pass on 2.1. The first 2.1 RTL counted the cycle after
a take as waiting at the pins, and the model's variant for it showed a new
error's delete being discarded, so the flag starts a cycle later.

Also in 2.1:

- The top's hold repair padded every result port with two to four buffers
  that it did not need, so the south outputs needed up to 563.2 ps outside
  the partition against the 540 ps budget (run top-18). It now leaves out
  the buffer chains from partition pins to output ports, and from input
  ports to partition pins, whose end meets its margin. The south outputs
  need 460.9 ps at most and the north inputs 357.3 to 358.1 ps, but one
  pin of ``u_pipe3`` padded at the ECO needs 413.3 ps of 400 (run top-27;
  closed in release 2.2).
- One buffer drives each partition's clock pin, since with the 2.1 spine
  the partitions' registers clocked up to 32.2 ps before the top's mean,
  outside the 30 ps window that the budgets assume. They lie within
  +9.1 to +16.0 ps now.
- The partition's pins are placed from the committed abstract, since the
  pin placer moved 292 of 300 pins on the new netlist. The abstract and pin
  maps built from the new database equal the committed ones.
- The top's static drop, lower in 2.0 than in 1.1 at higher power, was
  explained from the analysis inputs: 2.0's figure is the VSS drop at
  ``u_pipe0``'s centre, and the VDD drop in the north band fell with that
  band's load and an extra M5 strap (runs/fdb_top-10-drop-and-congestion.rst).
  No input was wrong.
- The partition's global-route overflow of run table-52 (84 edges, 5 in
  1.1) lay at the west mouth of the band between the SRAM rows, which the
  learn queue's key buses crossed. A soft placement blockage over the mouth
  keeps the queue east: the last global route overflows on 5 edges, and
  the tightest area is now the north key channel (run table-61).
  Regions for the queue crowded the rest of the logic (runs table-58 and
  table-59).
- The survivors run gained tests for release 2.0's survivors: the move
  check's static bit in every entry and sub-table, the reserved places'
  index compare, the waiting count's sub-table compare and the partition's
  count updates, each seen to fail on a one-change copy of the RTL.

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.0 (table-53, top-19)
     - release 2.1 (table-63, top-29)
   * - ``plants`` at 0.800 ns
     - fails (DELETE_COUNT 27 for 26)
     - passes
   * - bench runs passing at 0.800 ns
     - 14 of 15
     - 16 of 16
   * - ``make plants-sweep``, points passing
     - 104 of 111
     - 111 of 111
   * - partition worst setup / hold (ps)
     - +52.9 / +11.2
     - +31.7 / +12.3
   * - top worst setup / hold (ps)
     - +44.8 / +6.6
     - +33.1 / +5.0
   * - flat worst setup / hold (ps)
     - +40.2 / +6.8 (run top-18)
     - +26.5 / +5.2 (run top-27)
   * - south outputs outside the partition, worst (budget 540 ps)
     - 563.2
     - 460.9
   * - north inputs outside the partition, worst (budget 400 ps)
     - 355.1 (run top-24)
     - 413.3 at one pin, 358.1 elsewhere
   * - partition global-route overflow (last iteration)
     - 84 edges
     - 5 edges
   * - mutants: partition all / control, top all / control
     - not drawn by the sign-off
     - 93.3% / 85%, 96.7% / 85%
   * - power: a partition, whole block (mW)
     - 48.9, 198.2
     - 48.6, 197.3
   * - static drop: partition, top
     - 0.21%, 1.23%
     - 0.37%, 1.22%
   * - standard cells as placed: partition, top logic, whole block
     - 20,349, 14,951, 96,347
     - 20,026, 15,053, 95,157
   * - sign-off verdict
     - SIGNOFF OPEN (recorded), FAIL under the release bars
     - SIGNOFF PASS, recorded and under the release bars

Release 2.0
-----------

Release 2.0 is commit b9ff79a. It takes the block from 0.888 ns to 0.800 ns with the same function,
latencies, ports, frame and outline ("Nunivak-FDB plan", Release 2.0). Its
RTL starts as release 1.1's: the two modules of release 1.1's ``eco/`` now
stand in ``rtl/``, and the ECO stage, its scripts and the partition's frozen
check have retired. Release 1.1 still builds from commit 8ec2a68, as release
1.0 does from 0e31c26. The constraints, both design descriptions (``target_ns``
and ``period_ns`` of ``clk``), every bench run and ``make sim`` take the
800 ps period, and the management crossing and the asynchronous resets are
bounded by one 800 ps period.

Where release 1.1 stood (runs/fdb_table-12-grade-baseline.rst): timed at
800 ps, its partition failed by 65.6 ps on 472 endpoints, 450 of them in the
learn queue, and by the sign-off's own endpoint list 321 of the 327 endpoints
under 88 ps were in the learn queue. The worst paths ran from the slot's
index through the leftmost-bad-bucket index, its compare with the reserved
places and the allocation chain into the reserved places' stores, and from
the bucket's error flag through the destination compare and the duplicate
check into the ``lrn_`` register.

What changed in the RTL, and why (runs/fdb_table-13-speed-grade.rst):

- Each compare on those paths is made a cycle ahead, on the slot of cycle
  t+4, and applied at the same edge as before. The bucket registers whether
  each entry is learned and holds another destination than the slot's port,
  and the learn queue registers whether each place and the ``lrn_`` register
  will hold the next slot's key, port and bucket index. No stage was added
  between L1 and the spine's broadcast register, and no edge at which the
  queue's places or ``lrn_occ`` take a broadcast moved, so the spine's
  in-flight window stands.
- The new queue runs in lockstep with release 1.1's under random stimulus
  with no output differing (``make queue-lockstep``), both Murphi models pass
  again, and every bench run but ``plants`` passes.
- The partition went from 0.0 ps (run table-51, release 1.1's RTL
  synthesized at 800 ps) to +42.4 ps in the flow and +52.9 ps at sign-off
  (run table-52), and flat timing from 0.0 ps to +40.2 ps.

The budgets for 800 ps were derived before the first partition run and
revised once, from the first flat run, which kept every figure
(doc/budgets.rst, Release 2.0 budgets at 800 ps). The floorplan and grid are
release 1.1's; the flow's pin placement moved the partition's ``clk`` pin
1.2 um and reordered three ``lkp_port`` pins. The top's static drop was first read at the
top's first sign-off of run top-18, since the top takes about a minute from
placement to GDS: 1.23% against 2%, below release 1.1's 1.70% and the 1.9%
expected from the 11% more power. The cause of the lower figure was not
looked into. The synchronizers' MTBF at 1.25 GHz is in doc/spine.rst, and the
rates and scrub time at both clocks in doc/plan.rst. The 2.0 databases were
also timed at 0.888 ns (``make grade-table`` and ``make grade-flat
GRADE_PS=888``): +130.4 ps in the partition and +128.2 ps setup and +6.8 ps
hold flat, so one database serves both grades.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - figure
     - release 1.1 (table-49, top-15)
     - release 2.0 (table-53, top-19)
   * - period
     - 0.888 ns (1.125 GHz)
     - 0.800 ns (1.25 GHz)
   * - partition worst setup / hold (ps)
     - +40.2 / +7.7
     - +52.9 / +11.2
   * - top worst setup / hold (ps)
     - +115.1 / +7.9
     - +44.8 / +6.6
   * - flat worst setup / hold (ps)
     - +16.3 / +8.0
     - +40.2 / +6.8 (run top-18)
   * - power: a partition, whole block (mW)
     - 44.4, 180.2
     - 48.9, 198.2
   * - static drop: partition, top
     - 0.35%, 1.70%
     - 0.21%, 1.23%
   * - SLVT share
     - 4.3%
     - 8.9%
   * - standard cells as placed: partition, top logic, whole block
     - 18,940, 14,433, 90,193
     - 20,349, 14,951, 96,347
   * - die: partition, top (um2)
     - 14,411.1, 67,996
     - 14,411.1, 68,062
   * - sign-off verdict
     - SIGNOFF PASS under the release bars
     - SIGNOFF OPEN; the plants run fails

Release 1.1
-----------

Release 1.1 is commit 8ec2a68. On a clean checkout of it
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
release 1.0's routed databases from the frozen RTL and scripts, applied the
ECO to them, and gave ``SIGNOFF PASS`` under the release bars for
``fdb_table`` (run table-50) and ``fdb_top`` (run top-16), with the figures
compared with runs/signoff.csv. The project's own checks passed
(four-state, scan shift, SLVT share, flat timing), ``make handoff`` built
the package from the same checkout and ``make handoff-bad`` saw its check
fail, and ``make ci`` passed 13 of 13 steps on another clean checkout
(runs/fdb_table-11-release.rst). The figures were recorded by the whole
sign-off at commit df1d246 (runs table-49 and top-15), whose DEFs the
release run rebuilt byte for byte.

What changed, in the block's terms ("Nunivak-FDB interface", Resets and
Errors and recovery; "Nunivak-FDB plan", Release 1.1 changes):

- Every accepted lookup gets ``res_valid`` eight cycles later, a core reset
  included. A lookup that the reset cuts off is answered as a miss and
  raises no learn, and ``lkp_ready`` is low from the first cycle in which a
  partition is in reset. The note gives the sequence cycle by cycle, for a
  reset at every frame phase and one during the table clear, with the
  shortest pulse for the core and the management side.
- A learn request that waits in its pipe's queue counts a bucket that a write
  made unreadable through ``INJECT`` as 2. Once the spine holds the request,
  the write counts as the same write without the error, and the learn's
  write then meets the unreadable bucket and leads to recovery, as a decayed
  word does.
- The modules ``fdb_table`` and ``fdb_table_queue`` changed (eco/). The spine
  did not. No port or port budget changed.

The ECO at each level, on release 1.0's routed database
(runs/fdb_table-10-functional-eco.rst):

- Partition: 53 changed points (5 clock-gate enables, 40 occupancy
  registers, ``lkp_ready``, 3 result valid bits, 4 new flops), found by
  comparing the two synthesized netlists and copied in as cones; 469 cells
  added and 285 removed by the flow, none resized or moved, 871 nets routed
  again, no DRC marker, equivalence proved, the four new flops on scan
  chain 1. The sign-off's frozen check, from release 1.0's DEF with ports,
  pins, pin order, outline, placement and clock tree kept, reads cells_added
  472, cells_removed 288, cells_resized 0, cells_moved 0, nets_rerouted
  1,531 (the three renamed result valid flops count as removed and added).
  The LEF and both pin maps came out unchanged; the Liberty views are
  recommitted.
- Top: no edit. Its DEF is release 1.0's byte for byte, timed with the ECO
  partition's views. The sign-off's frozen check refuses a start equal to
  the final layout, so the top has no [frozen] table and make's byte
  comparison stands in (``make patch-top-bad`` at 8ec2a68 sees it fail on a moved
  cell).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (table-15, top-12)
     - release 1.1 (table-49, top-15)
   * - standard cells as placed: partition, top logic, whole block
     - 18,756, 14,433, 89,457
     - 18,940, 14,433, 90,193
   * - die: partition, top (um2)
     - 14,411.1, 67,996
     - 14,411.1, 67,996
   * - partition worst setup / hold (ps)
     - +73.1 / +8.1
     - +40.2 / +7.7
   * - top worst setup / hold (ps)
     - +115.1 / +7.9
     - +115.1 / +7.9
   * - flat worst setup / hold (ps)
     - +45.6 / +8.0
     - +16.3 / +8.0
   * - IR drop: partition, top
     - 0.35%, 1.70%
     - 0.35%, 1.70%
   * - power: a partition, whole block (mW)
     - 44.4, 180.0
     - 44.4, 180.2
   * - SLVT share
     - 3.9%
     - 4.3%
   * - mutants caught: partition all / control, top all / control
     - 96.7% / 90%, 93.3% / 80%
     - 93.3% / 85%, 93.3% / 90%
   * - bench
     - 12 runs
     - 15 runs in the sign-off's 12 entries, and the partition-pin checks
       of two of them under ``make sim``

Mutant survivors of release 1.1's sign-off (the 2.0 sign-off could not
draw mutants, see Release 2.1):

- Five of the partition's mutants survive (numbers of release 1.1's draw;
  release 1.0's 27, 93 and 98 are 26, 93 and 98 now):

  - 26 holds merge pair 0's write-data register out of the table clear. The
    core reset has already cleared that register, and nothing loads it
    before the clear ends, since a load needs a write slot and the slots
    wait for the clear. Only a scan shift tells the two apart, so it is
    argued equivalent in functional mode. An equivalence run of the mutated
    RTL against the unmutated ended undecided after 635 s, so this is an
    argument, not a proof.
  - 93 changes a remove from an empty count, and 98 makes an add to an empty
    bucket count 3, both in place 3's count (98 in sub-table 1's field;
    release 1.0's notes said sub-table 3, which was wrong). A remove reaches
    a queued request only when this copy's own read found the key, so its
    count is not 0 then. A trace of ``placement``, ``mix``, ``workload`` and
    ``survivors`` shows pops that meet a landing write only from place 0.
    Both are argued unreachable by the bench's traffic; neither is proved.
  - 22 and 99 sit on release 1.1's new term: 22 makes the count of a bucket
    made unreadable 0 instead of 2 while the request waits in the output
    register, and 99 drops that update in place 3. They change only which
    bucket the learn is written to. The pipe that holds the unreadable word
    then starts recovery either way, so nothing differs at the block's
    ports, and the sign-off's bench sees only those. At the partition's pins,
    ``test=occupancy`` under ``make sim`` catches hand copies of both since
    commit 00f6b18, after the release: its trials hold the learner in the
    output register (4 of 13 reach it) or in place 3 (7 of 13) as the write
    lands, and the run fails if either count is 0. The reach depends on the
    spine's round-robin timing.

- Three mutants of the top's draw survive (numbers of release 1.1's draw;
  a fourth, 30, survived the release run and is caught since commit
  fbb358d).
  Release 1.0's survivors 30 and 101 are no longer drawn, 108 (now 107, a
  copy's lookup slot out of the core reset) is caught by ``test=reset_rule``,
  and 111 (now 110, an unreadable bucket counted empty) by ``test=survivors``:

  - 0 changes the reset value of a copy's ``lrn_port``. That field loads
    with ``lrn_valid``, which resets to 0, and the spine and the queue's
    duplicate check read it only while ``lrn_valid`` is high, so the reset
    value never reaches the pins.
  - 100 sets one learn flag in the spine's grant record, which feeds only
    the full-drop count of a write that a pipe neither applied nor
    answered with a recovery. Every partition either applies a recovery
    delete or raises a DELETE_BUCKET from the same read, so the count
    cannot move. This is an argument, not a proof.
  - 95 makes ``u_pipe3``'s waiting count take a write of any sub-table with
    the same bucket index. It moves only the spine's preferred bucket, which
    the partition falls back from when it is full, and the bench has no case
    in which the two picks differ at the ports.
  - 30 lets ``u_pipe0`` send a learn straight to its output register while a
    recovery delete pops from its reserved places, so the learn is lost
    without a count. It survived the release run. Since commit fbb358d,
    ``test=survivors`` makes a learn of pipe 0 arrive in that cycle and checks
    at the ports that it is served or dropped and counted; a
    ``--only lock,design,bench,mutants`` run of the top then caught 30 (top
    draw 96.7% of 30 and 90% of 20), which is not a whole sign-off.
  - Release 1.0's survivor 30 was a remove in place 2 of ``u_pipe3``,
    sub-table 3. The draw changes one of the count function's many copies
    (one sub-table, one call site, one pipe), where a hand-made copy of the
    RTL had changed the source line and so every copy; the remove cases took
    the bucket from 2 to 1, which in sub-table 3 cannot move the spine's
    pick. ``test=survivors`` now takes such buckets to empty.

Release 1.0
-----------

Release 1.0 is commit 0e31c26, and it still builds from that
commit. On a clean checkout of it with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS`` under the
release bars for ``fdb_table`` (run table-15) and ``fdb_top`` (run top-12),
the project's own checks passed, and ``make handoff`` built the package
(runs/fdb_top-08-release.rst). Its routed databases are the start of release
1.1, and make rebuilds them byte for byte at every later commit.

To build a package, check out the release and run ``make handoff``. It
brings every stage up to date, refuses a checkout with changed tracked
files, and gathers into ``build/handoff`` the partition's database, GDS,
abstract, timing views at SS, TT and FF, netlist, parasitics, pin maps for
R0 and MY and its constraints, the top's GDS, netlist, parasitics and
constraints, flat timing of each context in both modes at SS and FF, the
budget record, and a manifest with the commit, the run and a checksum for
each file. From release 1.1 on these are the ECO's files.

Sign-off excerpts
-----------------

Lines of release 2.2's release run at commit e98ee94 (runs table-71 and
top-36)::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS fourstate
    PASS scan-shift
    PASS slvt-top
    PASS flat-timing
    PASS spares
    handoff check: PASS, 23 files of commit e98ee940223b in build/handoff

Lines of the recorded 2.2 sign-off at commit 4f03ee0 (runs table-69 and
top-34)::

    fdb_table
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  slack        36 of 36 items passed, 88 s
    PASS  bench        15 of 15 items passed, 570 s
    PASS  coverage     3 of 3 items passed, 612 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  ir           2 of 2 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 841 s
    figures: ... power_mw=48.749 period_ns=0.8 setup_slack_ns=0.032148 hold_slack_ns=0.012091 ...
    SIGNOFF PASS fdb_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
    fdb_top
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  slack        42 of 42 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  bench        16 of 16 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  drc          3 of 3 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 1047 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=198.45 period_ns=0.8 setup_slack_ns=0.036136 hold_slack_ns=0.00719 ...
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS fourstate
    PASS scan-shift
    PASS slvt-top
    PASS flat-timing
    PASS spares

Lines of the trial metal-only change's own configuration (run table-67)::

    PASS  frozen       15 of 15 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  routing      6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  drc          3 of 3 items passed, 494 s
    SIGNOFF PARTIAL fdb_table_metal (not signed off): 6 passed; not run: ...

Lines of release 2.1's release run at commit 084801f (runs table-64 and
top-30)::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the recorded 2.1 sign-off at commit e550c82 (runs table-63 and
top-29)::

    fdb_table
    PASS  slack        36 of 36 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  bench        15 of 15 items passed, 478 s
    PASS  drc          3 of 3 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 611 s
    figures: ... power_mw=48.607 period_ns=0.8 setup_slack_ns=0.031667 hold_slack_ns=0.012342 ...
    SIGNOFF PASS fdb_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
    fdb_top
    PASS  slack        42 of 42 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 565 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 911 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=197.3 period_ns=0.8 setup_slack_ns=0.033065 hold_slack_ns=0.005044 ...
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS fourstate
    PASS scan-shift
    PASS slvt-top
    PASS flat-timing

Lines of the recorded 2.0 sign-off at commit e9e7723 (runs table-53 and
top-19)::

    OPEN  bench        14 of 15 items passed, 224 s
            fail run/test=plants,period_ns=0.800: BENCH FAIL, after: ERROR cycle 65752: destination
            word 800040 of sub-table 3 bucket 37: register 0021 reads 00000027, expected 00000026
    SIGNOFF OPEN fdb_table (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN fdb_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels;
      not applicable: frozen, antenna, rebuilt, faults, record

Lines of release 1.1's release run at commit 8ec2a68 (runs table-50 and
top-16, runs/fdb_table-11-release.rst)::

    SIGNOFF PASS fdb_table: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open items in detail
--------------------

The README lists these in short. Each is given here with its runs and
arguments.

- The top's static drop is 1.38% of its 2% share in release 2.5 (1.54% in
  2.2 to 2.4, 1.22% in 2.1). Release 2.3 traced the rise with drop runs on copies of the 2.2 top: the spare
  flip-flops' clock in the north port band and the partition's heavier
  ``lkp_fid`` and ``lkp_port`` pin load (runs/fdb_top-11-drop-spares.rst).
  No fix was made; keeping the tree's upper levels out of the port bands, a
  stronger grid there, or spare flip-flops off the clock until a change
  needs one could be tried.
- The top's spares are 3.4% of its function cells, not the plan's 2.5%: the
  two port-buffer strips run the die's whole 448 um and take 12 clusters
  each at a 37 um pitch (doc/plan.rst, Release 2.2). The partition's are
  1.6%, not 2%.
- Spare flip-flops are fixed in place but cannot be kept from repair, since
  the tree builder and the scan-enable buffering move their pins; the flow's
  last step checks that no spare changed, and stops if one did.
- Release 2.3 used the top's spares for a real change, and its stage held
  every other net as special wiring, since the router moved 5,061 of them
  (runs/fdb_top-12-metal-change.rst). The partition's trial did not need
  that path. A frozen table cannot list M1 to M7 as unchanged for a change
  that reroutes existing nets: they lose their old wires on every layer, and
  new vias land on the cells' pins on M1.
- Mutant survivors that release 2.4 left standing, listed with their
  answers in runs/fdb_top-13-bench-guard.rst and
  runs/fdb_table-18-bench-guard.rst. The top's draws on release 2.5's RTL
  left survivors of the same classes, none in the spine's new logic
  (runs/fdb_top-14-pins-learn.rst). Argued (b) or left free by the
  interface (c): the pops from places 1 to 3, the saturation arms, counts of
  3, the control requester's occupancy, the first stage of the management
  reset synchronizer. Reachable and not tested: occupancy sites and
  sub-tables outside the occupancy guard's cases, the bad-write arm outside
  pipe 0's pop and flood, some reserved places' order and compares, one
  slot-ahead compare per draw, the recovery output's DELETE term and the
  stored index of place 3.
- The sign-off's twelve bench runs took 38.9 s (partition) and 32.0 s (top)
  in release 2.5's release run beside other runs, and 37.8 and 40.1 s
  (partition) and 30.1 s (top) on a quiet machine, so the partition's stay
  at the bench's 40 s (40.2 s in release 2.4). The queue and stale guards
  spend most of their time in the bench's search for keys with unused
  buckets.
- The sign-off's structure check finds nothing to list for the spares (their
  open outputs and tied inputs raise none of its items), so the
  configurations list none; an ``[[allow]]`` entry for them fails as
  matching no finding.
- ``partition_start_utilisation`` (``signoff/pending``): the partition
  starts at 42.0% (40.5% in 1.0 and 1.1), not the specification's 52%
  (doc/plan.rst, Partition outline and Column topology; runs table-16 to
  table-46 and runs/fdb_table-09-floorplan-trials.rst). Three attempts were
  made in release 1.0. The band topology sits on the macros' floor, and its
  band cannot shrink: with 12 um channels and an 8 um band it overflowed,
  and so did a 7.84 um band at 42.1% and 44.0% (table-45, table-44). The
  column topology overflowed from 51.7% down to 41.2%, where M2 and M4
  cross the destination row (444 nets against 434 tracks at 52%), and its
  detailed routing did not close at 42.1% (table-35). The band topology
  routes at 43.8% with a die 3.0% smaller, but only at 1.464:1 (table-42).
  The placed outline meets the die-area goal.
- Mutant survivors of the recorded sign-off, each with its test or argument:

  - Partition 23 and 99 (release 2.4 withdraws this argument: the decide
    guard shows the bad-write arm at the ports, a learner placed in the
    corrupted bucket leaving the copies with the control key a frame before
    its own key delete) change only which bucket a learn prefers while a
    corrupted write has made a bucket unreadable. The learn's write reads
    the bad bucket and recovery deletes the learner either way, so nothing
    differs at the block's ports. The survivors run catches hand copies of
    both at the partition pins (``lrn_occ`` at the take) under ``make sim``,
    and so does the ``occupancy`` run.
  - Partition 27 holds merge pair 0's write-data register out of the table
    clear. The core reset has already cleared it, and no load can come
    before the clear ends, so only a scan shift tells the two apart. Argued
    equivalent in functional mode, not proved.
  - Partition 93 makes a remove from an empty count give 2. A remove reaches
    a waiting request only when this copy's read found the key, so the count
    is at least 1. Argued unreachable. Two other readings of the same
    change are caught by the survivors run's removes.
  - Partition 98 (an add that gives 3) is caught at the ports in sub-tables
    0 to 2 and at the pins in sub-table 3 on the places that the bench
    reaches; in places 1 to 3 the count takes a write only in a phase in
    which those places do not pop, which was argued on a small model, not
    proved.
  - Top 24 (a reserved place's compare for the next slot stuck at 0) leaves
    a second DELETE_BUCKET in the partition. Release 2.1's spine discards
    it, so ``DELETE_COUNT`` and every port agree; it only keeps
    ``sts_recovery`` up a few cycles longer, when no grant falls. The
    survivors run catches it at the partition pins under ``make sim`` (two
    DELETE_BUCKETs taken where one is expected), and at the ports on
    release 2.0's RTL.
  - Top 101 sets one learn flag in the spine's grant record, which feeds
    only the full-drop count of a write that a pipe neither applied nor
    answered with a recovery. Argued unobservable, not proved.
  - Top 102 inverts a reserved place's key compare in place 0. It matters
    only if a DELETE_KEY arrives while another has waited 8 cycles or more
    in place 0, which the one-per-frame rate of DELETE_KEYs and the spine's
    take of the DELETE_BUCKET ahead of it rule out. Argued unreachable;
    every run passes on a hand copy.
  - Top 110 adds ``found`` to ``result_move``, which is already 0 when
    nothing was found. Equivalent: the equivalence checker proved the
    mutated decision module equal to the original's netlist, and gave not
    equal on a deliberately wrong variant.

- The sign-off builds the bench without the partition-pin monitors, so the
  checks at the partition pins (the ``occupancy`` and ``reset_rule`` runs,
  the survivors run's pin checks, and ``recovery_window``'s checks that a
  request waited at the pins through the landing and of each broadcast)
  run only under ``make sim``. The sign-off runs ``recovery_window`` at
  0.800 ns only, after the ``errors`` run, since it takes twelve entries at
  most; ``make sim TB_PERIOD_NS=0.888`` runs it at 0.888 ns.
- ``recovery_window`` makes its first read from every pipe in turn, but the
  trials of pipes 1 to 3 take fewer offsets than pipe 0's (the run must fit
  the bench's 400,000-cycle watchdog after ``errors``: 336,808 cycles). Its
  new errors planted after the landing were not guarded against the scrub's
  write-back; with the 2.1 rule a cleared bucket reads clean and is not
  written back, so by the rule they are safe, which was reasoned, not
  measured over seeds. The survivors
  run's cases for the places reach their cycles through the present
  round-robin timing, and the sign-off would not notice if they stopped
  reaching them. ``make plants-sweep`` measures the phase at the failing
  site of release 2.0 only.
- The outer reset input of ``u_pipe0`` needed 201.7 ps outside against its
  200 ps budget in release 2.0's flat run, which the 2.0 budget record did
  not report; it needs 189.9 ps in run top-24.
- The partition's own drop (0.35%, 0.21%, 0.37% and now 0.16%) follows
  where the SRAMs' own clock buffers land against the rail stubs beside the
  destination SRAMs; the grid, feed points, corner and activity are the same
  in every release (runs/fdb_table-17-drop-across-releases.rst). The drop is
  not a recorded figure of the sign-off, so its record check does not
  follow it. The top's drop is judged from
  feed points that stand for the project's own bump map
  (doc/integration.rst, Power), and the chip's real bump map may differ.
- Release 1.1's bench limits stand: one seed, no pulse between two edges
  (P = 0), decay only in the learn's target bucket, cases that hit their
  cycles through the present timings, the four-state run's pause at its
  mid-run reset, and a management access after a core reset shorter than
  12 cycles, which ends with ``mgmt_error``.

