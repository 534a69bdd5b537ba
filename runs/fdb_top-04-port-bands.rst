fdb_top 04: port-buffer rows, the clock tree's buffers and the budget revision
===============================================================================

The first flat run (top-07) put the partitions' north and south edges 50 to
110 ps over their budgets. The top's core was exactly as tall as the
partitions, so a port buffer could stand only in a channel, up to 90 um from
its port and its partition pin::

    pipe0_lkp_mac[9] port (33.5,151.1)      input2859/A 106002 148500
    pipe0_res_dest[3] port (62.8,0.0)       output3115/Y 105408 2700

Rows of eight (2.16 um) above and below the partitions were added first (run
top-08a), but the row cutter keeps 2 um from a macro by default, so the strips
held no row at all and the buffers stayed in the channels. With the cutter's
vertical halo at 0.54 um, six rows of each strip remain, and the buffers now
stand beside their pins.

The flat run then showed a second cause. The partitions' trees use LVT
buffers and the top's used RVT, so the spine's registers clocked 22 ps after
the partitions' at SS and 11 ps before them at FF. At FF the lookup inputs
needed hold buffers in front of the partition pins (60 ps at SS on the
partitions' long input nets). The top's tree now takes the partitions' buffer
list. Finally, hold repair on global routes padded the result ports with two or
three buffers each although they met hold by 27 ps; that stage now repairs
only real misses and leaves padding to the ECO on extracted wires.

Run top-08, with these changes, decided the one revision of the partition's
budgets (doc/budgets.rst, Revision). In that run the clock-tree stage's hold
repair was left out as a trial; the figures of the flow differed by under
2 ps from the runs with it. Run top-09 was built on the revised partition
(table-13) from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - top-07
     - top-08
     - top-09
   * - die (um)
     - 451.0 x 146.9
     - 451.0 x 151.2
     - 449.7 x 151.2
   * - setup, SS, extracted (ps)
     - +52.8
     - +67.6
     - +57.1
   * - hold, FF, extracted (ps)
     - +6.4
     - +6.2
     - +6.4
   * - router markers
     - 0
     - 0
     - 0
   * - spine's mean clock against the partitions', SS / FF (ps)
     - +13 to +19 / -10 to -14
     - +8 to +10 / -8 to -12
     - +6 to +12 / -7 to -2
   * - worst north input outside the partition, SS (ps)
     - 498 (at the pin)
     - 386 (at the driving cell)
     - 363 (at the driving cell)
   * - worst south output outside the partition, SS (ps)
     - 502
     - 502
     - 505

The north input figure of top-07 is read at the partition pin, and so counts
the top's port buffer delay into the partition's load twice; the later ones
are read at the input of that buffer. Before top-09 the partition's north pins were spread to 0.192 um. At 0.096 um
two neighbours that the top reached from M6 left 12 end-of-line markers on M6
at the partitions' north edge, one pair for each partition.

Not checked in these runs: the top's whole sign-off, which follows in the
README's figures.
