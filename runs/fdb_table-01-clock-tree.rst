fdb_table clock tree: where the SRAMs hang
==========================================

The first tree took the eight SRAM clock pins off the clock before the tree builder ran and hung each
on the register leaf net whose buffer stood nearest. The key SRAMs' pins lie 13 to 35 um from those
buffers, and the extra wire slowed every register on the leaf as well. The north port registers
(``lookup_port``) came 34 ps after the mean arrival, outside the 30 ps window, and the SRAMs' own
clock came 30 to 55 ps after the registers that drive their inputs. Hold repair at a 15 ps margin then
put 3,704 buffers on 1,820 ends, 670 of them SRAM inputs and most of the rest scan paths that met by
less than the margin.

Before the repair (slow corner, placement estimates)::

  late g_table[1].g_used.u_key_sram.u_macro/clk 325.8
  clock: port registers 295, worst offset from the mean 34.2, outside 30: 7

We now give each SRAM a buffer of its own (BUFx6f), fed from the net two levels above the nearest
register leaf and placed beside that level's buffer. The long pin wire then loads no register leaf,
and the destination SRAMs are clocked up to 20 ps ahead of their registers, which pays towards their
50 ps input hold. Hold is repaired to 8 ps, which covers the 4 to 6 ps that flat timing at the top
reads worse inside a partition.

After (slow corner)::

  clock: port registers 295, worst offset from the mean 6.8, outside 30: 0
  [INFO RSZ-0032] Inserted 2081 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on the leaf, margin 15 ps
     - own buffers two levels up, margin 8 ps
   * - register latency at SS, min to max (ps)
     - 258.7 to 306.2
     - 258.7 to 270.8
   * - SRAM latency at SS (ps)
     - 306 to 326
     - 240 to 270
   * - port registers off the mean, worst (ps)
     - 34.2
     - 6.8
   * - hold buffers
     - 3,704
     - 2,081
   * - setup WNS after repair (ps)
     - +33.3
     - +22.1
   * - hold WNS at FF (ps)
     - +15.0
     - +8.1
   * - standard-cell area (um2)
     - 2,992.6
     - 2,860.0

Not checked: the key SRAMs 0 and 1 still come up to 8 ps after the latest register at the fast
corner, and the ICG-gated branches were not compared with the free ones beyond the skew report.
