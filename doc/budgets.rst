Nunivak-FDB port budgets
========================

The partition ``fdb_table`` is hardened once and placed four times around the
spine: ``u_pipe0`` (outer), ``u_pipe1`` (inner), ``u_pipe2`` (inner, mirrored
MY) and ``u_pipe3`` (outer, mirrored). One constraint set serves all four, so
each partition port budget must hold in the worst of the four contexts. This
note derives the budgets of both levels and records, beside each, the figure
that the flat run across both levels measures.

A budget is the delay outside the block, in ps, counted from the mean clock
arrival at the block's own registers (``at_mean_arrival``). The maximum is the
latest arrival at an input, or the time that an output must leave for the
receiver, at the slow corner (SS, 0.63 V, 100 C). The minimum is the earliest
arrival at an input, or the negated hold requirement of the receiver, at the
fast corner. The core clock is 888 ps with 25 ps of setup and 10 ps of hold
uncertainty. Every delay below carries the 5% derate of the constraints.

The partition budgets in bold in the next sections are the first ones. The
first flat run checked them, and the section Revision gives the budgets that
the constraints hold now.

Top-level budgets
-----------------

These are the specification's, and the locked limits hold the constraints to
them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func max / min
     - shift max / min
     - driver, load
   * - ``pipeN_lkp_`` inputs
     - ``clk``
     - 355 / 0
     - 4500 / 0
     - BUFx2, 4 fF
   * - ``pipeN_lkp_ready``, ``pipeN_res_``
     - ``clk``
     - 400 / 0
     - 4500 / 0
     - 4 fF
   * - ``mgmt_``
     - ``clk_mgmt``
     - 4500 / 0
     - 4500 / 0
     - BUFx2, 10 fF
   * - ``scan_in``, ``scan_out`` 0 to 16
     - ``clk``
     - 100 / 0
     - 4500 / 0
     - BUFx2, 4 fF
   * - ``scan_in``, ``scan_out`` 17
     - ``clk_mgmt``
     - 100 / 0
     - 4500 / 0
     - BUFx2, 4 fF
   * - ``rst_n``, ``rst_mgmt_n``
     - none
     - bound 888
     - bound 888
     - BUFx2

The scan ports carry nothing in functional mode. They still get a delay
there, so that the chain ends are timed like any other port and need no
exception. The 100 ps leaves the top up to about 450 ps of wire between a scan
port and a partition's scan pins, which reach the 550 ps spine-edge budget of
the partition below.

The resets have no input delay because they are asynchronous. Each path from
them is bounded to one core period instead (see Exceptions).

Cell and wire figures
---------------------

These come from the kit's RVT Liberty and the platform's layer RC. They are
the only figures that the derivation uses.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - DFFHQNx1 clock to output
     - 70 ps
     - 31 ps
   * - DFFHQNx1 setup / hold
     - 28 / 14 ps
     - 15 / 9 ps
   * - BUFx2 into 1 fF
     - 23 ps
     - 12 ps
   * - BUFx2 into 4 fF
     - 42 ps
     - 20 ps
   * - BUFx4 into 105 um of M6 (19 fF)
     - 72 ps
     - 34 ps
   * - M6 wire of 105 um, distributed RC
     - 12 ps
     - 12 ps

North and south edges
---------------------

Every partition spans the band's height, so its north pins lie about 2 um from
the ``pipeN_lkp_`` ports and its south pins as far from the ``pipeN_res_``
ports. Mirroring about the vertical axis moves these pins only along the edge,
so the four contexts are alike here. The top buffers each port, and that
buffer, with at most 10 um of wire, is all that lies between a top port and a
partition pin.

- Lookup inputs: 355 ps at the top port, 2 ps for the outside driver into
  the top's port buffer, 24 ps for that buffer (23 ps before the derate), and
  under 1 ps of wire give 382 ps, rounded to **385 ps**. At the
  partition the same buffer is its driving cell, whose delay into the
  partition's own load the timer adds.
- Outputs (``lkp_ready`` and ``res_``): the top's port buffer drives the 4 fF
  load in 44 ps (42 ps before the derate), and the wire adds under 1 ps. With
  the 400 ps at the top port this gives 445 ps, rounded to **450 ps**.
- Minimum: the top's minimum is 0 at its ports, and the buffer and wire can
  only add to it, so the partition takes **0** on both sides.

These budgets leave the partition 478 ps from its north pins to the L1
registers and 413 ps from its L8 result registers to the south pins, which
need only an input or output buffer and the wire across the outline.

Spine edge
----------

The ``lrn_``, ``sts_``, ``wb_``, ``lrn_ready`` and ``rst_n`` pins of each
partition face the spine. Each of these signals crosses the top in one
register-to-register hop: partition request register to spine input
register, spine broadcast, status and reset registers to partition input
registers. The outer instances' buses cross the inner partitions on M6 and M7,
with repeaters only in the 6 um channels, so the outer context sets the
maximum. The inner instances are one channel away from the spine, so they set
the minimum.

The maximum starts at **550 ps** outside the partition in both directions,
and is checked against the outer context at SS:

- Outputs (``u_pipe0`` to the spine input register): a BUFx4 in the
  outer channel drives 105 um across ``u_pipe1`` (88 ps with the wire), a
  BUFx2 in the inner channel drives about 15 um to the register (32 ps), and
  the register needs 28 ps of setup. That is about 150 ps.
- Inputs (spine broadcast register to ``u_pipe0``): 74 ps of clock to output
  and the same two repeaters, about 120 ps, give about 195 ps.

The 550 ps thus leaves the top at least 355 ps for detours and for the offset
between the spine's and the partition's clock arrivals, which the flat run
measures. The partition keeps 888 - 25 - 550 = 313 ps on its side of the hop,
for a register, an output buffer and the wire to its east edge, or for an
input buffer, the wire and setup.

The minimum comes from the inner context at FF. The spine's port registers
are taken to clock within 30 ps of the top's mean clock arrival, which the
first flat run checks:

- Inputs: the spine register's 29 ps of clock to output (31 ps less the early
  derate) over a wire of at most 15 um, less the 30 ps by which that register
  may clock early, is about 0. The partition takes **0**.
- Outputs: the spine input register holds for 9 ps, and it may clock 30 ps
  late. The partition must therefore keep its outputs 39 ps past its mean
  clock edge, so the output delay is **-40 ps**. The hold uncertainty of
  10 ps comes on top of this.

The partition's ``rst_n`` comes from its own register among the spine's five
reset registers, and reaches every register of the partition through their
synchronous resets. After synthesis that fan-out takes about 310 ps from the
pin to the farthest register, before the buffer tree that layout adds, which
the 313 ps of a spine-edge hop cannot hold. ``rst_n`` therefore has a
budget of its own, **300 ps** outside. In the outer context the reset register
sits in the spine's south end and its path across ``u_pipe1`` takes about
195 ps, like a broadcast bit, which leaves about 100 ps for the clock offset.
The top can also place that register near the partition's pin. The partition
keeps 563 ps for the fan-out. The minimum is 0, as for the other spine-edge
inputs.

Scan
----

In functional mode the partition's ``scan_in`` and ``scan_out`` take the
spine-edge maximum of 550 ps, and 0 as minimum. In shift mode every port of
the top takes 4500 ps outside. The partition's north, south and scan ports add
the top's own delay to it, as revised below.

Partition budgets by context
----------------------------

The constraints hold one budget for each group, the most demanding of the four
contexts. The tables give the revised budgets (see Revision) and, in the last
column, the outside delay that the flat run measures against the partition's
mean clock arrival, as worst maximum at SS and least minimum at FF. An input's
maximum is read at the input of the top's cell that drives the pin, which the
partition's constraints model as their driving cell, and an output's at the
pin. Release 1.1's databases made these figures (``make flat-timing`` on run
top-15, whose partition is the ECO of run table-49); release 1.0's (run top-10
on table-13) differ by 15 ps at most. The budgets are unchanged. The SRAM
model is typical-only, so they are estimates.

.. list-table:: Functional mode (ps), release 1.1, run top-15 on table-49
   :header-rows: 1

   * - group
     - context
     - budget max
     - budget min
     - set by
     - flat max / min
   * - north in (``lkp_``)
     - ``u_pipe0`` outer
     - 400
     - 0
     - top port budget
     - 364.7 / 12.8
   * - north in (``lkp_``)
     - ``u_pipe1`` inner
     - 400
     - 0
     - top port budget
     - 355.5 / 12.3
   * - north in (``lkp_``)
     - ``u_pipe2`` inner, MY
     - 400
     - 0
     - top port budget
     - 355.8 / 12.6
   * - north in (``lkp_``)
     - ``u_pipe3`` outer, MY
     - 400
     - 0
     - top port budget
     - 365.2 / 13.2
   * - north out (``lkp_ready``)
     - ``u_pipe0`` outer
     - 540
     - 0
     - top port budget
     - 471.7 / 52.7
   * - north out (``lkp_ready``)
     - ``u_pipe1`` inner
     - 540
     - 0
     - top port budget
     - 473.9 / 62.2
   * - north out (``lkp_ready``)
     - ``u_pipe2`` inner, MY
     - 540
     - 0
     - top port budget
     - 464.7 / 56.4
   * - north out (``lkp_ready``)
     - ``u_pipe3`` outer, MY
     - 540
     - 0
     - top port budget
     - 471.4 / 52.4
   * - south out (``res_``)
     - ``u_pipe0`` outer
     - 540
     - 0
     - top port budget
     - 497.3 / 42.7
   * - south out (``res_``)
     - ``u_pipe1`` inner
     - 540
     - 0
     - top port budget
     - 500.8 / 56.6
   * - south out (``res_``)
     - ``u_pipe2`` inner, MY
     - 540
     - 0
     - top port budget
     - 491.4 / 46.5
   * - south out (``res_``)
     - ``u_pipe3`` outer, MY
     - 540
     - 0
     - top port budget
     - 510.8 / 42.3
   * - spine in (``wb_``, ``lrn_ready``)
     - ``u_pipe0`` outer
     - 400
     - 0
     - maximum
     - 273.0 / 48.9
   * - spine in (``wb_``, ``lrn_ready``)
     - ``u_pipe1`` inner
     - 400
     - 0
     - minimum
     - 148.4 / 44.9
   * - spine in (``wb_``, ``lrn_ready``)
     - ``u_pipe2`` inner, MY
     - 400
     - 0
     - minimum
     - 151.5 / 41.3
   * - spine in (``wb_``, ``lrn_ready``)
     - ``u_pipe3`` outer, MY
     - 400
     - 0
     - maximum
     - 343.1 / 48.7
   * - spine out (``lrn_``, ``sts_``)
     - ``u_pipe0`` outer
     - 350
     - -40
     - maximum
     - 229.7 / 5.2
   * - spine out (``lrn_``, ``sts_``)
     - ``u_pipe1`` inner
     - 350
     - -40
     - minimum
     - 97.1 / -1.0
   * - spine out (``lrn_``, ``sts_``)
     - ``u_pipe2`` inner, MY
     - 350
     - -40
     - minimum
     - 92.2 / -1.2
   * - spine out (``lrn_``, ``sts_``)
     - ``u_pipe3`` outer, MY
     - 350
     - -40
     - maximum
     - 226.2 / 1.3
   * - reset in (``rst_n``)
     - ``u_pipe0`` outer
     - 200
     - 0
     - maximum
     - 102.5 / 54.8
   * - reset in (``rst_n``)
     - ``u_pipe1`` inner
     - 200
     - 0
     - minimum
     - 153.3 / 78.8
   * - reset in (``rst_n``)
     - ``u_pipe2`` inner, MY
     - 200
     - 0
     - minimum
     - 109.3 / 62.7
   * - reset in (``rst_n``)
     - ``u_pipe3`` outer, MY
     - 200
     - 0
     - maximum
     - 139.7 / 77.1
   * - scan in (``scan_in``)
     - ``u_pipe0`` outer
     - 550
     - 0
     - spine-edge maximum
     - 196.9 / 33.6
   * - scan in (``scan_in``)
     - ``u_pipe1`` inner
     - 550
     - 0
     - spine-edge maximum
     - 101.0 / 15.1
   * - scan in (``scan_in``)
     - ``u_pipe2`` inner, MY
     - 550
     - 0
     - spine-edge maximum
     - 100.7 / 14.5
   * - scan in (``scan_in``)
     - ``u_pipe3`` outer, MY
     - 550
     - 0
     - spine-edge maximum
     - 139.7 / 32.5
   * - scan out (``scan_out``)
     - ``u_pipe0`` outer
     - 550
     - 0
     - spine-edge maximum
     - 379.1 / 105.6
   * - scan out (``scan_out``)
     - ``u_pipe1`` inner
     - 550
     - 0
     - spine-edge maximum
     - 213.9 / 43.1
   * - scan out (``scan_out``)
     - ``u_pipe2`` inner, MY
     - 550
     - 0
     - spine-edge maximum
     - 202.9 / 36.7
   * - scan out (``scan_out``)
     - ``u_pipe3`` outer, MY
     - 550
     - 0
     - spine-edge maximum
     - 367.6 / 100.5

.. list-table:: Shift mode (ps), worst context, release 1.1, run top-15 on table-49
   :header-rows: 1

   * - group
     - budget max
     - budget min
     - flat max / min
   * - north in (``lkp_``)
     - 4545
     - 0
     - 4510.2 / 12.3
   * - north out (``lkp_ready``)
     - 4640
     - 0
     - 4573.9 / 52.4
   * - south out (``res_``)
     - 4640
     - 0
     - 4610.8 / 42.3
   * - spine in (``wb_``, ``lrn_ready``)
     - 4500
     - 0
     - 343.1 / 41.3
   * - reset in (``rst_n``)
     - 4500
     - 0
     - 153.3 / 54.8
   * - spine out (``lrn_``, ``sts_``)
     - 4500
     - -40
     - 229.7 / -1.2
   * - scan in (``scan_in``)
     - 5000
     - 0
     - 4596.9 / 14.5
   * - scan out (``scan_out``)
     - 5000
     - 0
     - 4779.1 / 36.7

Release 2.0 budgets at 800 ps
-----------------------------

Release 2.0 runs the same block at 800 ps, with the same uncertainties and
derates. The top's port budgets are given in ns and do not move, and neither
do the top's buffers and wires, so the north and south budgets stay at 400 ps
in and 540 ps out. A spine-edge hop now has 775 ps in place of 863 ps, and
the whole loss falls on the partition's side unless the budget moves.

The spine-edge budgets for 2.0 were derived before the first 2.0 partition
run, from release 1.1's flat figures (run top-15) and the partition's own
paths in its sign-off at 888 ps (run table-49, slack less 88 ps for the
shorter period):

.. list-table:: First 2.0 budgets, functional mode (ps)
   :header-rows: 1

   * - group
     - 1.1 outside, worst context
     - 2.0 budget max / min
     - partition keeps
     - 1.1 partition path at 800 ps
   * - spine in (``wb_``, ``lrn_ready``)
     - 343.1
     - 400 / 0
     - 375
     - +121 (``wb_static``)
   * - spine out (``lrn_``, ``sts_``)
     - 229.7
     - 350 / -40
     - 425
     - +83 (``lrn_occ``)
   * - reset in (``rst_n``)
     - 153.3
     - 200 / 0
     - 575
     - +287
   * - scan in (``scan_in``)
     - 196.9
     - 450 / 0
     - 325
     - +108
   * - scan out (``scan_out``)
     - 379.1
     - 450 / 0
     - 325
     - +136

The spine and reset budgets keep their 1.1 values, since the partition's side
of each hop still fits at 800 ps with more than 80 ps to spare. The scan ports
carry nothing in functional mode, and at 550 ps their paths would have kept
only 8 ps. They take 450 ps, which is still 71 ps above the worst flat figure.
The minima do not depend on the period and stay as they were. Shift mode is
unchanged at 10 ns.

The first 2.0 flat run (``make flat-timing`` on run top-17, whose partition
is run table-51 with release 1.1's RTL at 800 ps) gave these worst outside
delays over the four contexts, against the first budgets. The SRAM model is
typical-only, so these are estimates.

.. list-table:: First 2.0 flat run, functional mode (ps)
   :header-rows: 1

   * - group
     - outside max at SS (context)
     - outside min at FF (context)
     - budget max / min
   * - north in
     - 388.4 (``u_pipe3``)
     - 9.9 (``u_pipe1``)
     - 400 / 0
   * - north out
     - 467.4 (``u_pipe1``)
     - 40.5 (``u_pipe0``)
     - 540 / 0
   * - south out
     - 518.0 (``u_pipe0``)
     - 36.9 (``u_pipe0``)
     - 540 / 0
   * - spine in
     - 315.1 (``u_pipe0``)
     - 41.8 (``u_pipe2``)
     - 400 / 0
   * - spine out
     - 228.1 (``u_pipe0``)
     - -5.3 (``u_pipe1``)
     - 350 / -40
   * - reset in
     - 182.8 (``u_pipe3``)
     - 57.6 (``u_pipe1``)
     - 200 / 0
   * - scan in
     - 178.6 (``u_pipe3``)
     - 12.9 (``u_pipe1``)
     - 450 / 0
   * - scan out
     - 390.4 (``u_pipe0``)
     - 53.3 (``u_pipe2``)
     - 450 / 0

The budgets were revised once, from this run, and the revision keeps every
figure. Each group lies inside its budget in every context, the closest being
the south outputs (22 ps under 540) and the north inputs (12 ps under 400),
which the top's ns budgets fix. The spine edge keeps 85 ps or more of its
maximum, and the inner partitions' spine outputs stay 35 ps above the
minimum. The worst flat path of that run was inside the partitions (the
learn request register, 0.0 ps), not on a port. The partition's constraints
stay as they are to release 2.0.

Release 2.0 record
------------------

The table gives, for each port group in each context and both modes, the
budget and the outside delay that the flat run of release 2.0 measures
(maximum at SS, minimum at FF, read as in Partition budgets by context).
Every group but one lies within its budget in every context and both modes.
The south outputs (``res_``) need 557.2, 563.2 and 561.8 ps outside in
``u_pipe1``, ``u_pipe2`` and ``u_pipe3`` against the budget of 540 ps, where
the first 2.0 flat run (top-17) read 518.0 at most. Between the two runs the
partition's clock insertion rose by about 26 ps at SS and the top's by 34 ps
(run table-52's tree against table-51's), and the outside figure of an output
grows with the copy's clock. Flat setup on those outputs stays +75.7 ps or
more, so the block meets timing, but the partition's constraints no longer
hold the top's share of that path. The budgets had already been revised
once, so they were left as they were, and the excess stands open. The
table is generated by ``scripts/budget_tables.py`` from the flat report
(``build/flat/flat_timing.rpt``); the SRAM model is typical-only, so the
figures are estimates.

.. list-table:: Release 2.0, make flat-timing on run top-18, outside max at SS / min at FF (ps)
   :header-rows: 1

   * - group
     - func budget max / min
     - func ``u_pipe0`` outer
     - func ``u_pipe1`` inner
     - func ``u_pipe2`` inner, MY
     - func ``u_pipe3`` outer, MY
     - shift budget max / min
     - shift ``u_pipe0`` outer
     - shift ``u_pipe1`` inner
     - shift ``u_pipe2`` inner, MY
     - shift ``u_pipe3`` outer, MY
   * - north in (``lkp_``)
     - 400 / 0
     - 369.1 / 13.6
     - 355.0 / 10.7
     - 355.5 / 11.1
     - 367.3 / 12.6
     - 4545 / 0
     - 4514.1 / 13.6
     - 4500.0 / 10.7
     - 4500.5 / 11.1
     - 4512.3 / 12.6
   * - north out (``lkp_ready``)
     - 540 / 0
     - 454.7 / 37.8
     - 473.2 / 47.4
     - 473.0 / 42.2
     - 478.3 / 43.1
     - 4640 / 0
     - 4554.7 / 37.8
     - 4573.2 / 47.4
     - 4573.0 / 42.2
     - 4578.3 / 43.1
   * - south out (``res_``)
     - 540 / 0
     - 536.4 / 60.2
     - 557.2 / 69.9
     - 563.2 / 64.7
     - 561.8 / 64.6
     - 4640 / 0
     - 4636.4 / 60.2
     - 4657.2 / 69.9
     - 4663.2 / 64.7
     - 4661.8 / 64.6
   * - spine in (``wb_``, ``lrn_ready``)
     - 400 / 0
     - 277.8 / 52.1
     - 168.7 / 48.1
     - 146.4 / 47.2
     - 232.4 / 48.8
     - 4500 / 0
     - 277.8 / 52.1
     - 168.7 / 48.1
     - 146.4 / 47.2
     - 232.4 / 48.8
   * - spine out (``lrn_``, ``sts_``)
     - 350 / -40
     - 230.4 / -2.3
     - 145.6 / -7.1
     - 147.9 / -3.6
     - 270.9 / 3.7
     - 4500 / -40
     - 230.4 / -2.3
     - 145.6 / -7.1
     - 147.9 / -3.6
     - 270.9 / 3.7
   * - reset in (``rst_n``)
     - 200 / 0
     - 201.7 / 96.0
     - 100.3 / 56.4
     - 107.3 / 57.9
     - 107.0 / 61.8
     - 4500 / 0
     - 201.7 / 96.0
     - 100.3 / 56.4
     - 107.3 / 57.9
     - 107.0 / 61.8
   * - scan in (``scan_in``)
     - 450 / 0
     - 189.1 / 29.9
     - 100.1 / 16.0
     - 100.3 / 16.0
     - 199.5 / 29.8
     - 5000 / 0
     - 4589.1 / 29.9
     - 4500.1 / 16.0
     - 4500.3 / 16.0
     - 4599.5 / 29.8
   * - scan out (``scan_out``)
     - 450 / 0
     - 333.7 / 97.3
     - 225.0 / 42.1
     - 231.8 / 39.8
     - 357.4 / 98.1
     - 5000 / 0
     - 4733.7 / 97.3
     - 4625.0 / 42.1
     - 4631.8 / 39.8
     - 4757.4 / 98.1

Release 2.1 record
------------------

Release 2.1 keeps the 2.0 budgets and the partition's constraints. The top's
hold repair leaves out the buffer chains from partition pins to output ports
and from input ports to partition pins whose end already meets its margin,
and one buffer drives each partition's clock pin
(runs/fdb_top-09-recovery-delete.rst, runs/fdb_table-14-scrub-and-passage.rst).
In the flat run of the 2.1 databases (partition table-61, top top-27) every
group lies within its budget in every context and both modes but one: the
north inputs of ``u_pipe3`` need 413.3 ps against 400, at one pin
(``lkp_fid[8]``) that the ECO's hold repair padded with two buffers, having
found it under its 3 ps margin on extracted wires, with setup met by 90 ps at
the pin; the other copies need 357.3
to 358.1 ps. The south outputs need 460.9 ps at most against 540, the reset
inputs 174.0 against 200, and the partitions' registers clock within +9.1 to
+16.0 ps of the top's mean at SS and FF. The table is generated by
``scripts/budget_tables.py --release 2.1`` from the flat report of run
top-27; the SRAM model is typical-only, so the figures are estimates.

.. list-table:: Release 2.1, top-27, outside max at SS / min at FF (ps)
   :header-rows: 1

   * - group
     - func budget max / min
     - func ``u_pipe0`` outer
     - func ``u_pipe1`` inner
     - func ``u_pipe2`` inner, MY
     - func ``u_pipe3`` outer, MY
     - shift budget max / min
     - shift ``u_pipe0`` outer
     - shift ``u_pipe1`` inner
     - shift ``u_pipe2`` inner, MY
     - shift ``u_pipe3`` outer, MY
   * - north in (``lkp_``)
     - 400 / 0
     - 357.3 / 7.0
     - 358.1 / 13.0
     - 358.1 / 13.0
     - 413.3 / 6.7
     - 4545 / 0
     - 4502.3 / 7.0
     - 4503.1 / 13.0
     - 4503.1 / 13.0
     - 4558.3 / 6.7
   * - north out (``lkp_ready``)
     - 540 / 0
     - 438.2 / 37.8
     - 393.7 / 21.4
     - 431.8 / 21.3
     - 438.6 / 28.4
     - 4640 / 0
     - 4538.2 / 37.8
     - 4493.7 / 21.4
     - 4531.8 / 21.3
     - 4538.6 / 28.4
   * - south out (``res_``)
     - 540 / 0
     - 460.5 / 40.5
     - 443.8 / 24.3
     - 454.7 / 24.2
     - 460.9 / 31.1
     - 4640 / 0
     - 4560.5 / 40.5
     - 4543.8 / 24.3
     - 4554.7 / 24.2
     - 4560.9 / 31.1
   * - spine in (``wb_``, ``lrn_ready``)
     - 400 / 0
     - 223.2 / 27.1
     - 130.6 / 31.1
     - 112.3 / 35.6
     - 265.2 / 31.2
     - 4500 / 0
     - 223.2 / 27.1
     - 130.6 / 31.1
     - 112.3 / 35.6
     - 265.2 / 31.2
   * - spine out (``lrn_``, ``sts_``)
     - 350 / -40
     - 262.3 / 18.3
     - 157.0 / 8.0
     - 152.9 / 2.5
     - 262.3 / 21.6
     - 4500 / -40
     - 262.3 / 18.3
     - 157.0 / 8.0
     - 152.9 / 2.5
     - 262.3 / 21.6
   * - reset in (``rst_n``)
     - 200 / 0
     - 72.0 / 42.3
     - 87.4 / 45.5
     - 80.0 / 44.8
     - 174.0 / 89.5
     - 4500 / 0
     - 72.0 / 42.3
     - 87.4 / 45.5
     - 80.0 / 44.8
     - 174.0 / 89.5
   * - scan in (``scan_in``)
     - 450 / 0
     - 190.2 / 33.0
     - 103.1 / 14.0
     - 103.1 / 14.3
     - 181.6 / 28.0
     - 5000 / 0
     - 4590.2 / 33.0
     - 4503.1 / 14.0
     - 4503.1 / 14.3
     - 4581.6 / 28.0
   * - scan out (``scan_out``)
     - 450 / 0
     - 393.2 / 107.0
     - 214.5 / 30.8
     - 232.4 / 31.2
     - 344.0 / 92.9
     - 5000 / 0
     - 4793.2 / 107.0
     - 4614.5 / 30.8
     - 4632.4 / 31.2
     - 4744.0 / 92.9

Release 2.2 record
------------------

Release 2.2 keeps the 2.0 budgets and the partition's constraints. The top's
hold repair now pads a partition input only within its budget: the
partition's final step lists each input's setup slack with its full budget,
and after the repair an input keeps new buffers only while the top's slack
at the pin stays above that figure (runs/fdb_table-15-spares.rst). On the
2.2 layouts the repair padded no partition input's chain. In the flat run of
the 2.2 databases (partition table-66, top top-34, the database of the
recorded sign-off) every group lies within its budget in every context, both
modes, at SS and FF. The north inputs need 354.3 to 356.1 ps of 400 (2.1:
413.3 ps at ``u_pipe3``'s ``lkp_fid[8]``), the south outputs 460.4 ps at most
of 540, and the reset inputs 110.7 ps at most of 200 (2.1: 174.0). The
partitions' registers clock +14.7 to +16.3 ps after the top's mean at SS and
+3.5 to +9.7 ps at FF. The table is generated by
``scripts/budget_tables.py --release 2.2`` from the flat report of run
top-34; the SRAM model is typical-only, so the figures are estimates.

.. list-table:: Release 2.2, top-34, outside max at SS / min at FF (ps)
   :header-rows: 1

   * - group
     - func budget max / min
     - func ``u_pipe0`` outer
     - func ``u_pipe1`` inner
     - func ``u_pipe2`` inner, MY
     - func ``u_pipe3`` outer, MY
     - shift budget max / min
     - shift ``u_pipe0`` outer
     - shift ``u_pipe1`` inner
     - shift ``u_pipe2`` inner, MY
     - shift ``u_pipe3`` outer, MY
   * - north in (``lkp_``)
     - 400 / 0
     - 354.8 / 12.4
     - 356.0 / 13.5
     - 356.1 / 13.6
     - 354.3 / 7.9
     - 4545 / 0
     - 4499.8 / 12.4
     - 4501.0 / 13.5
     - 4501.1 / 13.6
     - 4499.3 / 7.9
   * - north out (``lkp_ready``)
     - 540 / 0
     - 436.2 / 23.1
     - 418.9 / 44.5
     - 429.6 / 25.4
     - 436.4 / 28.5
     - 4640 / 0
     - 4536.2 / 23.1
     - 4518.9 / 44.5
     - 4529.6 / 25.4
     - 4536.4 / 28.5
   * - south out (``res_``)
     - 540 / 0
     - 460.4 / 22.0
     - 435.4 / 33.2
     - 453.9 / 24.4
     - 460.3 / 27.3
     - 4640 / 0
     - 4560.4 / 22.0
     - 4535.4 / 33.2
     - 4553.9 / 24.4
     - 4560.3 / 27.3
   * - spine in (``wb_``, ``lrn_ready``)
     - 400 / 0
     - 255.8 / 37.9
     - 173.3 / 46.6
     - 193.0 / 40.1
     - 276.1 / 63.4
     - 4500 / 0
     - 255.8 / 37.9
     - 173.3 / 46.6
     - 193.0 / 40.1
     - 276.1 / 63.4
   * - spine out (``lrn_``, ``sts_``)
     - 350 / -40
     - 259.4 / 20.9
     - 170.3 / 0.3
     - 150.6 / -0.9
     - 267.8 / 11.6
     - 4500 / -40
     - 259.4 / 20.9
     - 170.3 / 0.3
     - 150.6 / -0.9
     - 267.8 / 11.6
   * - reset in (``rst_n``)
     - 200 / 0
     - 110.7 / 55.0
     - 82.7 / 50.4
     - 84.1 / 52.3
     - 97.7 / 46.8
     - 4500 / 0
     - 110.7 / 55.0
     - 82.7 / 50.4
     - 84.1 / 52.3
     - 97.7 / 46.8
   * - scan in (``scan_in``)
     - 450 / 0
     - 166.0 / 34.3
     - 101.5 / 16.2
     - 101.3 / 16.2
     - 162.6 / 23.0
     - 5000 / 0
     - 4566.0 / 34.3
     - 4501.5 / 16.2
     - 4501.3 / 16.2
     - 4562.6 / 23.0
   * - scan out (``scan_out``)
     - 450 / 0
     - 382.4 / 96.5
     - 205.2 / 42.7
     - 200.3 / 35.9
     - 323.6 / 89.9
     - 5000 / 0
     - 4782.4 / 96.5
     - 4605.2 / 42.7
     - 4600.3 / 35.9
     - 4723.6 / 89.9

Release 2.5 record
------------------

Release 2.5 keeps the 2.0 budgets and the partition's constraints, and lays
the top out again (runs/fdb_top-14-pins-learn.rst). Its first layout, run
top-43, hung a 58-bit key compare on the partitions' ``lrn_`` outputs, and
the spine outputs then needed 369.7 to 413.0 ps against 350, while flat
setup still met. The release reads that compare from the spine's input
register instead. In the flat run of run top-44 every group lies within its
budget in every context, both modes, at SS and FF. The north inputs need
351.1 to 359.1 ps of 400, the spine outputs 298.7 to 325.5 ps of 350 (2.2:
150.6 to 267.8), and the reset inputs 191.5 ps at most of 200, at the outer
``u_pipe0`` (2.2: 110.7); why the reset figure rose was not examined. The
partitions' registers clock +16.0 to +23.4 ps after the top's mean at SS and
+5.5 to +7.0 ps at FF. The table is generated by
``scripts/budget_tables.py --release 2.5`` from the flat report of run
top-44; the SRAM model is typical-only, so the figures are estimates.

.. list-table:: Release 2.5, top-44, outside max at SS / min at FF (ps)
   :header-rows: 1

   * - group
     - func budget max / min
     - func ``u_pipe0`` outer
     - func ``u_pipe1`` inner
     - func ``u_pipe2`` inner, MY
     - func ``u_pipe3`` outer, MY
     - shift budget max / min
     - shift ``u_pipe0`` outer
     - shift ``u_pipe1`` inner
     - shift ``u_pipe2`` inner, MY
     - shift ``u_pipe3`` outer, MY
   * - north in (``lkp_``)
     - 400 / 0
     - 359.1 / 10.4
     - 351.1 / 11.0
     - 351.2 / 11.0
     - 358.9 / 11.6
     - 4545 / 0
     - 4504.1 / 10.4
     - 4496.1 / 11.0
     - 4496.2 / 11.0
     - 4503.9 / 11.6
   * - north out (``lkp_ready``)
     - 540 / 0
     - 436.9 / 41.8
     - 439.5 / 21.4
     - 439.3 / 21.4
     - 403.6 / 20.6
     - 4640 / 0
     - 4536.9 / 41.8
     - 4539.5 / 21.4
     - 4539.3 / 21.4
     - 4503.6 / 20.6
   * - south out (``res_``)
     - 540 / 0
     - 461.0 / 35.2
     - 464.1 / 20.4
     - 463.7 / 20.3
     - 441.7 / 19.5
     - 4640 / 0
     - 4561.0 / 35.2
     - 4564.1 / 20.4
     - 4563.7 / 20.3
     - 4541.7 / 19.5
   * - spine in (``wb_``, ``lrn_ready``)
     - 400 / 0
     - 319.1 / 38.5
     - 179.4 / 37.7
     - 186.5 / 37.7
     - 273.0 / 37.2
     - 4500 / 0
     - 319.1 / 38.5
     - 179.4 / 37.7
     - 186.5 / 37.7
     - 273.0 / 37.2
   * - spine out (``lrn_``, ``sts_``)
     - 350 / -40
     - 300.6 / 16.8
     - 298.7 / 0.4
     - 323.6 / 2.7
     - 325.5 / 4.2
     - 4500 / -40
     - 300.6 / 16.8
     - 298.7 / 0.4
     - 323.6 / 2.7
     - 325.5 / 4.2
   * - reset in (``rst_n``)
     - 200 / 0
     - 191.5 / 108.9
     - 67.4 / 38.8
     - 68.6 / 40.1
     - 72.8 / 54.3
     - 4500 / 0
     - 191.5 / 108.9
     - 67.4 / 38.8
     - 68.6 / 40.1
     - 72.8 / 54.3
   * - scan in (``scan_in``)
     - 450 / 0
     - 131.8 / 27.6
     - 96.4 / 13.8
     - 96.3 / 13.5
     - 172.0 / 27.2
     - 5000 / 0
     - 4531.8 / 27.6
     - 4496.4 / 13.8
     - 4496.3 / 13.5
     - 4572.0 / 27.2
   * - scan out (``scan_out``)
     - 450 / 0
     - 328.2 / 102.2
     - 181.2 / 32.7
     - 183.7 / 31.6
     - 333.0 / 90.0
     - 5000 / 0
     - 4728.2 / 102.2
     - 4581.2 / 32.7
     - 4583.7 / 31.6
     - 4733.0 / 90.0

Exceptions
----------

The partition has none beyond the case analysis of ``scan_en`` (0 in
functional mode, 1 in shift mode). All of its ports are synchronous to
``clk``.

The top bounds every path that crosses between ``clk`` and ``clk_mgmt``, and
every path from ``rst_n`` and ``rst_mgmt_n``, to one core period of data delay
(800 ps in release 2.0, 888 ps before)
(``set_max_delay -ignore_clock_latency``) and drops their hold checks. The
management side holds its command fields in registers while the synchronized
request crosses, and the core holds its response register while the
synchronized acknowledge crosses. The receiving side therefore samples a
settled value, and the bound only keeps it settled within one core cycle. The
resets reach a synchronizer on their own clock. There are no clock groups,
false paths between registers of one clock or multicycle paths.

First flat figures
------------------

The first flat run (``make flat-timing`` on the routed top of run top-07,
with the partition views of run table-12's layout) gives the delay that each
group sees outside the partition, worst over the four contexts, against its
budget. Setup slack is at SS and hold slack at FF, in ps; the SRAM model is
typical-only, so these are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - pipe0 outer
     - pipe1 inner
     - pipe2 inner MY
     - pipe3 outer MY
     - outside max / min
     - budget max / min
   * - north in
     - 64.5 / 49.7
     - 89.3 / 47.1
     - 83.2 / 44.3
     - 88.4 / 46.8
     - 498 / 18.6
     - 385 / 0
   * - north out
     - 98.2 / 146
     - 95.1 / 124
     - 98.5 / 123
     - 106 / 130
     - 513 / 82.8
     - 450 / 0
   * - south out
     - 137 / 76.4
     - 120 / 56.6
     - 113 / 58.6
     - 134 / 56.0
     - 502 / 40.7
     - 450 / 0
   * - spine in
     - 287 / 62.6
     - 398 / 56.7
     - 425 / 58.4
     - 314 / 53.9
     - 346 / 29.3
     - 550 / 0
   * - spine out
     - 384 / 55.0
     - 430 / 50.5
     - 413 / 51.1
     - 311 / 55.5
     - 257 / 1.2
     - 550 / -40
   * - reset in
     - 329 / 154
     - 537 / 53.0
     - 543 / 50.9
     - 350 / 139
     - 326 / 33.1
     - 300 / 0

Every group meets setup and hold flat. The spine edge keeps 200 ps or more of
its maximum budget unused. The north and south edges and the outer reset use
more than their budgets, because the top's core is as tall as the partitions
and its port buffers stand up to 90 um from their ports.

Revision
--------

Before the revision the top was changed, so that the figures would show the
design rather than the first floorplan (run top-08):

- The top core has eight rows above and below the partitions, six of them
  usable, and the port buffers now stand beside the partition pins.
- The top's clock tree takes the partitions' LVT buffers. With RVT buffers the
  spine's registers clocked 22 ps after the partitions' at SS and 11 ps before
  them at FF, so inputs needed hold buffers in front of the partition pins.
  With LVT buffers the offset is under 10 ps at both corners.
- Hold repair on global routes no longer pads endpoints that meet hold. It had
  put two or three buffers on each result port.
- The flat script reads an input's outside delay at the input of the top's
  driving cell, since the partition's constraints add that cell's delay into
  the partition's own load. Read at the pin, the same delay was counted twice.

Run top-08 then gave these worst figures at SS, in ps: north in 385.7, north
out 517.2, south out 502.2, spine in 301.4, spine out 274.8, reset 107.2, scan
out 361.2. The least minimum at FF was 8.0 on the north inputs, and -11.3 on
the spine outputs at SS. In shift mode the partitions' scan outputs reached
4908 ps, because the top's chains cross the band between partitions.

The budgets were revised once, from these figures:

- North inputs **400** ps, the top's 355 plus 45 for its port buffer and wire.
- North and south outputs **540** ps, the top's 400 plus 140. The top's port
  buffer sees the slow edge of a long partition net, and the final ECO pads
  hold on some result ports.
- Spine inputs **400** ps and spine outputs **350** ps, the outer context's
  figures plus about 100 and 75 ps for later changes at the top. The inner
  partitions thus keep 488 and 513 ps inside, where they had 313.
- Reset **200** ps, the outer figure plus 93.
- Shift mode: north inputs 4545, north and south outputs 4640, and scan ports
  5000, which is the top's 4500 plus 500 for the chain wires.
- Every minimum stays as first derived, since the flat minima lie above them.

The constraints of the partition stay as revised. The tables above hold the
flat figures of release 1.1 (run top-15 on the ECO partition of run
table-49). Every group lies within its revised budget in every context and
both modes, as it did in release 1.0 (run top-10). The south outputs come
closest, at 510.8 against 540 ps.
