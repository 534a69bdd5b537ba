fdb_top 06: hold inside a partition, flat against alone
=======================================================

Our records and the project's status state that flat timing reads hold inside a partition 4 to 6 ps
worse than the partition alone. The record "fdb_table clock tree: where the SRAMs hang" first gives
that figure, without naming a run, to justify the 8 ps hold margin. We measured it on the current
databases, run table-13's partition and run top-10's top, in functional and shift mode at FF. Flat
timing was read from build/flat (``make flat-timing``, run top-10). It was also run again with
scripts/flat_timing.tcl into build/corr/flat, which gave the same report::

    flat timing: func FF whole design setup 298.8 hold 8.0
    flat timing: func FF met

Flat sessions of our own then gave the hold slack of every end in each of the four copies. We compared
each end with the same end in the partition alone, in two ways. The first was the partition's own
session at FF, and the second was the partition's sign-off (``signoff run signoff/fdb_table.toml --only
timing -j 4 --out build/signoff/corr_table``, hold +8.1 ps, the same as table-13).

Cause
-----

On these databases, flat timing does not read hold inside a partition worse than the partition alone
reads it. With the same wires and the same timer, the two agree within 0.01 ps on all 7,860 internal
ends of every copy, in both modes. The worst internal end is the same path in every analysis:
``slot_read[12]`` QN runs straight into the scan input of ``g_table[3].g_used.u_bucket.match[0]``. Flat
timing reads it at +8.35 ps in each copy. The partition's final stage also reads +8.35 (reported as
+8.3), and sign-off reads +8.13.

Apart from 0.1 ps in the data path, only the clock of that path differs, and CRPR returns all of it.
At FF, the top's tree adds 62 ps before the partition's first clock buffer. With the 5% early and late
derates, the early and late arrivals at that buffer lie 9.0 ps apart in flat timing against 1.0 ps
alone. The raw skew from launch to capture therefore grows from 21.2 to 28.9 ps. The whole top tree,
and the partition's tree down to ``clkbuf_leaf_46_clk``, are common to both registers, so the CRPR
credit grows by the same amount (29.3 against 21.5 ps). With CRPR turned off in both sessions, flat
timing reads every internal end 7.8 ps worse. The flat script leaves CRPR on, as sign-off does.

The remaining difference from sign-off is the one that fdb_table 08 explains for setup. On each end,
flat timing reads from 10.0 ps worse to 6.5 ps better than sign-off (median 0.6 ps better). With
sign-off's SPEF under every copy, flat timing reads the worst end at +8.13, as sign-off does. Joint
switching in the router's timer then remains. It makes early edges faster, and it reads 204 ends of
each copy 2 to 11 ps worse, all of them with 25 ps of slack or more. With that also turned off, flat
timing matches sign-off within 0.2 ps on all 7,860 ends.

Two comparisons differ elsewhere, for known reasons:

- The 159 ends of each copy whose paths start at the top read 6 to 156 ps better in flat timing than
  under the partition's budgets (``lookup_port[1]`` +25.8 against +16.1). The budgets' zero minimum
  input delay sets that margin.
- The flow's final stage loads both corners and reports the worse of the two. For 576 SRAM read
  paths that is the slow corner, 2 to 28 ps lower than at FF, and all of them keep 129 ps of slack or
  more. Six more ends read up to 3.6 ps worse in flat timing, all of them with 82 ps of slack or more.
  The flat script loads one corner per session, so it mixes no delays.

.. list-table:: Worst internal hold path at FF, functional mode (ps)
   :header-rows: 1

   * - stage
     - partition alone
     - flat, u_pipe0
   * - clock at the partition's first buffer, launch (early)
     - 5.4
     - 67.9
   * - clock at the partition's first buffer, capture (late)
     - 6.4
     - 76.9
   * - launch latency at ``slot_read[12]``
     - 149.7
     - 211.3
   * - data path (QN and wire)
     - 24.6
     - 24.5
   * - capture latency at ``match[0]``
     - 170.9
     - 240.2
   * - uncertainty
     - +10.0
     - +10.0
   * - CRPR
     - -21.5
     - -29.3
   * - library hold time
     - +6.6
     - +6.6
   * - slack
     - +8.3
     - +8.3
   * - slack with CRPR off
     - -13.2
     - -20.9

.. list-table:: Internal ends of each copy, hold at FF (ps)
   :header-rows: 1

   * - compared with
     - ends
     - flat minus alone, median
     - range
     - worst alone
     - worst flat
   * - partition at FF, same SPEF and timer
     - 7,860
     - 0.00
     - -0.01 to +0.01
     - +8.35
     - +8.35
   * - final stage of run table-13, both corners
     - 7,859
     - 0.00
     - -3.6 to +28.1
     - +8.35
     - +8.35
   * - partition sign-off
     - 7,780
     - +0.63
     - -10.0 to +6.5
     - +8.13
     - +8.35
   * - sign-off, flat on sign-off's SPEF
     - 7,793
     - 0.00
     - -11.2 to +0.2
     - +8.13
     - +8.13
   * - the same, joint switching off
     - 7,860
     - 0.00
     - -0.1 to +0.2
     - +8.13
     - +8.13

An end counts as internal where both analyses start its worst path at the same register inside the
copy. The four copies give the same figures, and shift mode gives the same as functional mode.

The flow needs no change. The open items in "Nunivak-FDB", Status, and in "Nunivak-FDB integration",
Estimates and open items, should no longer say that flat timing reads hold inside a partition a few ps
worse. The 8 ps hold margin covers no flat difference. What it does cover is the extraction and timer
difference from sign-off, which is 0.2 ps on the worst end and up to 10 ps on ends that have 30 ps of
slack or more.

Not checked: the slow corner was compared by its worst end only, not end by end. That end is the
same path, at +24.4 ps both flat and alone (+24.0 at sign-off). The top's sign-off was not run,
because it times the partitions by their Liberty views and so says nothing about hold inside them. We
did not trace the ends at the partition's output ports, where the router's timer and sign-off's timer
differ by up to 12.5 ps (all of them with 34 ps of slack or more).
