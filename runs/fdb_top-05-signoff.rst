fdb_top 05: the top's whole sign-off
====================================

The first whole sign-off of the top on the revised partition (clean checkout
of 3ef4099, ``make signoff-top``) passed 26 checks and failed four:

- ``ir``: 2.22% of VDD (15.6 mV) at a port buffer in the north band, at
  x = 422 um. Earlier tries of ``power`` and ``ir`` alone had read 3.09% of
  VDD in the partitions (M8 and M9 straps at a 10.8 um pitch) and 7.75% of
  VSS in the north band, whose rows lie under an M8 strap of one net only
  and were fed by their 18 nm M2 rails from the channels. The top's M8 and
  M9 straps now stand every 5.4 um, each band has a VDD and a VSS strap on
  M6 that joins every M5 strap it crosses, first 0.288 um and then 0.544 um
  wide, and the feed points stand for 16 um bumps (doc/plan.rst, Power).
- ``drc`` and ``levels`` only on their pending rows, under which nothing
  failed any more (M4.S.2 inside the partition, and the partition's own
  verdict, which is now PASS). The rows were removed.
- ``record``, which had no figures of the top yet.

Run top-10 (clean checkout of 42ada23) then gave ``SIGNOFF PASS``, with
``--record``::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 266 s
    PASS  drc          3 of 3 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 783 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (3ef4099)
     - top-10
   * - setup slack, sign-off (ps)
     - +59.2
     - +115.1
   * - hold slack, sign-off (ps)
     - +7.6
     - +7.9
   * - static drop, worst rail
     - 2.22% (VDD)
     - 1.70%
   * - power with the four partitions (mW)
     - 180.0
     - 180.0
   * - mutants of the top's draw
     - 86.7% of 30, 70% of 20
     - 86.7% of 30, 70% of 20
   * - coverage
     - 98.2% of lines, 96.8% of branches
     - 98.2% of lines, 96.8% of branches

Flat timing on top-10 meets setup by 45.6 ps and hold by 8.0 ps. The
partitions' mean clock arrival lies 15.7 to 24.8 ps before the spine's at SS
and within 2 ps of it at FF, inside the 30 ps that the flat script allows.
The drop figures rest on the partitions' power from their own sign-off and on
a bump map of our own, so they are estimates.
