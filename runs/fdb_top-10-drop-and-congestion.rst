Both levels 10: the top's static drop and the partition's congestion, 1.1 against 2.0
======================================================================================

Two analyses of databases that are already in the run table. Nothing was built or changed.

Static drop of the top
----------------------

The top's drop fell from 1.70% (release 1.1, run top-15) to 1.23% (release 2.0, run top-20 on the
databases of top-18) while the block's power rose from 180.0 to 198.2 mW. The figure is the larger of
the VDD and VSS drops, and in the two releases it comes from different nets at different places::

    top-15  VDD  1.7009 %  11.9 mV at input3286 (419.067, 148.77)   VSS  1.1153 %  7.81 mV at u_pipe0 (52.356, 75.6)
    top-20  VDD  1.1887 %   8.32 mV at input3206 (419.337, 148.77)  VSS  1.2266 %  8.59 mV at u_pipe0 (52.356, 75.6)

We compared the analysis inputs of both runs. Each partition counts with the power of its own run
(44.44 mW in 1.1, 48.88 mW in 2.0), put on the instance as a whole. The activity is complete in both
(every pin annotated from the bench's workload), and the 243 VDD and 216 VSS feed points, the layer
resistances, the supply and the VSS grid are the same. 2.0's VDD grid has two more full-height M5
straps (x 238.96 and 346.09 um), since ``u_pipe2`` and ``u_pipe3`` moved 0.432 um east.

The static solution is linear, so we solved it again with the partitions' power alone and with the
top cells' power alone:

.. list-table::
   :header-rows: 1

   * - VDD drop (mV)
     - 1.1
     - 2.0
   * - partitions alone, worst (a partition's centre)
     - 6.90
     - 7.63
   * - top cells alone, worst (north band, x 419, y 148.77)
     - 9.59
     - 5.54
   * - partitions' share at the band point
     - 2.32
     - 2.78
   * - both, at the band point
     - 11.91
     - 8.32

- 1.1's worst point is set by the top's own cells in the north port band over ``u_pipe3``. That band
  hangs on one M6 strap with no vias to M7 or M8, fed only where full-height M5 straps cross it, so a
  few hundred uW there give several mV.
- The band's power fell from 384.5 to 255.3 uW. The north input buffers drive the partition's
  ``lkp_mac`` pins, whose capacitance in the partition's view fell from 9.07 to 3.63 fF on average,
  and the rebuffers fell from 25 cells (66.0 uW) to 11 (14.0 uW). The toggle rate rose 11% with the
  clock, so this is load, not activity. It accounts for about 2.1 mV.
- The extra VDD strap beside ``u_pipe3`` accounts for about 2.0 mV: with the same 300 uW in the band,
  the band drop is 4.47 mV on 1.1's grid and 3.56 mV on 2.0's.
- The partitions' share rose with their power (+10.6%), as it should, and 2.0's figure is the VSS
  drop at ``u_pipe0``'s centre.

2.0's figure is therefore correct, and no analysis input changes. The README had said that the worst
point lies in the same place in both releases, which is wrong for 2.0. Not examined: VSS split by
source, and why the partition's own drop fell from 0.35% to 0.21%.

Congestion of the partition
---------------------------

Run table-52 ended global routing with 84 overflowing gcell edges, against 5 in release 1.1; detailed
routing then closed with no marker::

    table-52  Overflow: 84 tracks on 84 gcell edges    Tightest area (44.5, 44.5) (46.7, 46.7) um: 132%; 7.9% of the die is above 100%
    1.1       Overflow: 5 tracks on 5 gcell edges      Tightest area (51.3, 51.3) (53.6, 53.6) um: 121%; 4.3% of the die is above 100%

The router's last pass clears the edges, so the flow saved no congestion report. We routed each
database again globally with its signal wires removed and a report at every iteration. The reruns end
at 14 edges (1.1: 3) rather than 84 (5), but the tightest area lands in the same place.

- Every edge is horizontal (M2 and M4). Most lie in one column at x 44.5 to 53 um, y 20 to 66 um:
  the west pin edge of destination SRAM 3, the 12 um strip between the SRAM rows at its north-west
  corner (the only east-west passage on M2 and M4 through the SRAM block), and the foot of key
  SRAM 1. Over all iterations that is about 770 edges against 24 in 1.1. The smaller groups at the
  key SRAMs' pin edges were 1.1's only overflow.
- Of the 474 nets across the column, 88 come from the queue's stored keys, 26 from ``lrn_mac`` and
  ``lrn_fid``, 35 from ``slot_key``, 29 from ``lookup_key`` and 41 from SRAM pins.
- Release 2.0 compares each place's stored key with the key of the next slot. The placer pulled 141
  queue registers into the strip west of x 56 um, where 1.1 had none, and moved ``slot_key`` from a
  centroid at (56.2, 49.1) to (80.1, 41.7) and ``lookup_key`` from (47.9, 51.5) to (86.8, 53.3). The
  key buses now cross the one passage. Cell density in the strip fell (0.41 to 0.36), while its route
  demand rose 26%.

The partition is not laid out again in release 2.1, since its RTL is unchanged, so no fix was made.
If it is laid out again, keeping ``u_queue`` east of x 56 um (a region, or a partial blockage over the
strip) is the candidate. It was not tried.
