Partition 15: spare cells at both levels, the held top outline and the budget at the hold repair (release 2.2)
=============================================================================================================

Release 2.1's layouts held no spare cell, so any later fix changed the base layers and sent both
levels back through placement; and one partition pin, ``u_pipe3``'s ``lkp_fid[8]``, needed 413.3 ps
of its 400 ps budget in flat timing of run top-27. Release 2.2 puts a spare-cell set into both levels
("Nunivak-FDB plan", Release 2.2), holds the top's outline at release 2.1's die, and keeps the top's
hold repair within the partitions' input budgets. RTL, constraints, pins, floorplans and grids are
release 2.1's.

Spares
------

``flow/lib/spares.tcl``, called from each level's floorplan after the taps and pins and before the
power grid and global placement:

- regions by query from the macros (partition) and the partition outlines (top); each region's grid
  is the fewest clusters whose cells' corners lie within 14 um (partition) or 19 um (top) of their
  cluster's site;
- each cluster of 14 cells (two inverters, two buffers, NAND2, NOR2, AND2, OR2, XOR2, AO22, two
  ``SDFHx1``, ``TIELOx1``, ``TIEHIx1``) is placed by a small row search around its site, outside
  taps and placement blockages, and fixed; logic inputs go to the cluster's ``_lo`` and ``_hi`` tie
  nets, outputs stay open; the flip-flops take the ``clk`` port's net (the clock root before the
  tree), ``scan_en`` and D tied low;
- the positions go to ``spares.positions``; the final step of each level checks every spare against
  it (master, place, orientation, fixed), the ties, the open outputs, and the flip-flops' clock and
  scan enable back to their ports through buffers and inverter pairs only, and stops the flow on a
  fault.

What failed on the way:

- The stitcher could not connect a fixed spare flip-flop's scan input: the router's database refuses
  to disconnect a pin of a cell kept from repair (the log lines stand in tools/README.rst). The
  stitcher now opens a fixed flop for that one connection. It then refused the same for a pin on a
  tie net kept from repair: the scan input is no longer tied at all before stitching.
- A fixed flip-flop also stops the tree builder and the scan-enable buffering, which move its pins.
  The flip-flops are therefore fixed in place but not kept from repair; the final spare check stands
  guard instead (logic spares and tie nets are kept from repair).
- The first spare check refused every flip-flop's scan enable: the repair's scan-enable tree holds
  inverter pairs (``rebuffer145``, ``INVx4``). The check now follows buffers and inverters and wants an
  even count.
- The sign-off's structure check found nothing to list for the spares (0 constant outputs, 0 unread
  inputs): it judges ports and nets, and a spare's open output or tied input raises none of its items.
  An ``[[allow]]`` entry for ``spare_*`` fails with "1 [[allow]] names that match no finding", so the
  configurations carry none.

Held top outline
----------------

The top's floorplan no longer sizes the spine from the synthesized area: the die is held at
452.736 x 151.200 um, the west pair is placed from the west core edge and the east pair from the east
one (on the M5 track grid, as before), and the spine takes the 31.752 um left, against 31.112 um that
the area needs at the learn path's and the spine's densities. The script stops if the need exceeds
what is left. The positions come out equal to release 2.1's.

Budgets at the top's hold repair
--------------------------------

The partition's final step writes each input's setup slack at SS with its full outside budget
(``final.input_slack.rpt``, ``lkp_fid[8]`` 110.9 ps). After the top's hold repair, a partition input
whose port chain the repair padded keeps its new buffers only while the top's setup slack at the pin
stays above that figure; the rest are taken out, the last added first. On the 2.2 layouts the tree and
ECO stages left 292 of the partition inputs' chains out of the repair (their ends meet the margin) and
padded none of the rest, so nothing was taken out. A trial on the route database at a 30 ps hold
margin padded many lookup pins and took out the buffers beyond budget, for example::

    hold repair: u_pipe0/lkp_fid[5]: 1 buffers added, 1 taken out, 2.7 ps of budget left, hold 32.3 ps (margin 30.0)
    hold repair: u_pipe0/lkp_mac[22]: 1 buffers added, 0 taken out, 1.4 ps of budget left, hold 39.2 ps (margin 30.0)

Where the budget binds before the margin is met, the pin keeps the smaller hold margin and the log
says so; none did at the flow's own margins.

Checks added
------------

- ``make spare-coverage LEVEL=...``: distance of every function cell to the nearest complete cluster's
  bounding box on the final DEF, against 15 um and 20 um; ``make spare-coverage-bad`` removes a
  cluster and must fail, and a missing DEF must end with 2. In CI on the placed partition. It first
  removed the cluster nearest to most cells (31 cells beyond at the partition, 1,028 at the top, on
  runs table-65 and top-31); from table-70 on it removes the cluster whose loss is worst (below).
- ``make check-floorplan``: placed density of each key-pair channel against the region aim of 70%;
  function cells and spares apart in every count. ``check-floorplan-top`` had failed ``grid_layers``
  on every top since the port bands got M6 straps; the expected list now has M6.
- ``make check-floorplan-bad`` now needs a failure line for each planted fault; a crash no longer
  passes it. Its chain cut now follows buffers: behind ``scan_in[0]`` stood ``rebuffer2667``, and the old
  cut did nothing (the case still failed on its other faults).
- The SLVT share, the scan trace and the power breakdown give function cells and spares apart.

Runs
----

table-65 (first layout with spares, 22 clusters, 308 cells). Its whole sign-off (exploratory, not
recorded) failed only ``rebuilt``, since the committed views were release 2.1's: setup +33.2 ps, hold
+10.1 ps, 48.6 mW, drop under the limit, mutants 2 of 2. The spare coverage passed at 14.85 um
against 15: the worst cell was ``rebuffer714``, a repair buffer in the soft blockage at the band
passage's mouth (x 49.8 um), which lay in no spare region since the band region stopped at the
blockage's west side.

top-31 (on table-65's views). Its whole sign-off (exploratory) failed ``levels`` (no partition run had
judged that GDS) and ``record`` (area, wire length and setup moved from 2.1's record; power 3.68 mW
without the partitions', for the same reason as levels): setup +54.6 ps, hold +5.5 ps, mutants 2 of 2.

table-66 (the band region runs to the east side of the mouth; a site in a placement blockage moves out
past its nearer side by 2 um): 23 clusters, 322 cells; worst coverage distance 11.81 um; the last
global route overflows on 1 edge (5 in 2.1); flow slack +25.4 / +12.3 ps.

top-32 (on table-66's views): 38 clusters, 532 cells, worst distance 17.58 um; flow +29.9 / +3.7 ps;
flat +25.4 / +7.3 ps, every port group within its budget in every context, both modes, at SS and FF
(north inputs 350.6 to 357.2 ps of 400, reset inputs at most 110.7 of 200); at 0.888 ns flat +113.4 /
+7.3 ps.

table-67 is the trial metal-only change on table-66 (record fdb_table-16).

table-68 and top-33, the first recorded sign-off (``make signoff SIGNOFF_FLAGS=--record`` at 68ea8b9): the
partition gave SIGNOFF PASS; the top failed parasitics, power and drop, all on one instance::

    fail SS: 2 of 16654 loaded nets have no or partial parasitics (unrouted or open?): scan_in[16], scan_in_16__buffered5128
    error run: the parasitics do not fit the layout (instance scan_in\[16\]_buffer5130:A not found)

At the ECO the hold repair had left ``scan_in[16]`` driving an inverter directly, and the step that puts
a buffer back at each bare input named it after the port, brackets and all (``scan_in[16]_buffer5130``),
which the sign-off's extracted parasitics could not match to the layout. In 2.1 only ``rst_n`` had
needed that buffer. The buffer and its net now take the port's name with the brackets made
underscores; the layout is otherwise the same. Every other check of the top passed.

table-69 and top-34, the recorded sign-off (``make signoff SIGNOFF_FLAGS=--record`` at 4f03ee0, 32 min):
``SIGNOFF PASS`` at both levels, and the own checks (four-state, scan shift, SLVT share, flat timing,
spare coverage) passed. Partition +32.1 / +12.1 ps, mutants 93.3% / 85%, drop 0.16%, 48.7 mW; top +36.1 /
+7.2 ps, mutants 96.7% / 85%, drop 1.54%, 198.5 mW. The top's drop is now the VDD drop at an input
buffer in the north port band over ``u_pipe3`` (10.8 mV); the largest cell within 6 by 3 um of it is
``clkbuf_leaf_29_clk``, a clock leaf of the strip's spare flip-flops (6.1 of 41 uW). The VSS drop at
``u_pipe0``'s centre is 1.22%, as in 2.1.

table-70 and top-35, a release run of fbee71d from a clean checkout with an empty build folder (``make
signoff SIGNOFF_FLAGS=--release``, 32 min): ``SIGNOFF PASS`` at both levels under the release bars, the
lock and the records compared, both DEFs equal to those of table-66 and top-34, own checks passed,
``make handoff`` gathered 23 files and ``make handoff-bad`` failed both bad packages. CI at the same
commit passed 16 of 17 steps: ``spares-bad`` on the placed partition failed, because its copy without
the cluster nearest to the most cells (``east_4``) still passed at 14.75 um; the band's third cluster
covers those cells. The bad case now leaves out the cluster whose loss is worst (31.78 um on the same
layout), and the release was run again at the commit that carries it.

table-71 and top-36, the release run of e98ee94 (release 2.2) from a clean checkout with an empty build
folder (28 min): ``SIGNOFF PASS`` at both levels under the release bars, lock and records compared, both
DEFs equal to those of table-66 and top-34; own checks passed; ``make handoff`` gathered 23 files and
``make handoff-bad`` failed both bad packages. CI (``.ci/run`` with an empty home) passed 17 of 17 at the
same commit in 20 min.
