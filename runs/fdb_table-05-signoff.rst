fdb_table sign-off of the routed partition
==========================================

The partition was built again from its placement with the flow as it now stands: clock tree, route
with the pins moved off the M5 straps and the corners padded, an ECO round that buffered scan_en,
wb_frame and wb_valid, the final database and its GDS. The router left no marker after the route or
the ECO round, and its check of the final database found none. A whole sign-off then passed every
layout, timing and deck check::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  figures: setup_slack_ns=0.049243 hold_slack_ns=0.010203 cell_area_um2=2951.9 power_mw=44.507

.. list-table::
   :header-rows: 1

   * - figure
     - flow (extracted, both corners)
     - sign-off
   * - setup WNS at SS (ps)
     - +27.4
     - +49.2
   * - hold WNS at FF (ps)
     - +10.2
     - +10.2
   * - port registers off the mean arrival, worst (ps)
     - 10.7
     - within the window (clocks passes)
   * - router markers
     - 0
     - 0 (routing), no judged DRC rule
   * - cell area (um2)
     - 2,951.9
     - 2,951.9

The flow reads setup 22 ps worse than sign-off, and hold the same to a tenth of a ps. We did not trace
the setup difference; the flow's own extraction and its session with both corners loaded are where
it and sign-off differ.

What failed is not in the layout:

- bench, coverage, mutants and gatesim fail on test=resets, which fails on the RTL itself: a
  management access 11 cycles after the core reset ends returns mgmt_error (cycle 2209).
- rtl finds 1,296 of 3,643 registers (u_merge.dest_word and others) whose next state differs from
  the RTL. The final netlist is proved equal to the synthesized one (equiv passes), so the difference
  is already in the synthesized netlist.
- record had no row for fdb_table in runs/signoff.csv. A run with --record over the checks that give
  the main figures (bench, size, placement, routing, power, slack, constrained, exceptions) has
  written that row since, with the same figures.

Not checked here: the drc deck ran on 36 of the die's 165 windows, and the partition's views were
not timed against flat timing at the top.

After a clean-up of the scripts that changed no command, the partition was built once more from its
placement. Its final DEF, netlist, LEF and Liberty views came out byte for byte the same as those
signed off here, and its GDS differs only in the date in its header.
