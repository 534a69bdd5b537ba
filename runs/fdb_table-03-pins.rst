fdb_table routing: pins on the supply straps
============================================

After the corners were padded, 23 of the 29 markers that the router left, and the ten signal nets
that the extraction found shorted, sat at the north and south die edges. The floorplan places the
pins before the grid, and the grid's M5 straps run to the die edge, so several M5 pins landed on a
strap or next to it::

  violation type: Short ... on Layer M5      (29.35, 142.56), (62.09, 0.08), ...
  [WARNING RCX-0572] Net lkp_mac[3] touches metal of another net.
  [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

The route stage now moves each such pin along its edge to the nearest M5 track that keeps clear of
every strap and two tracks from the other pins. A first clearance of 0.048 um moved ten pins and left
eight spacing markers, since a strap is wider than 0.024 um and needs 0.072 um (the M5 spacing
table of the technology LEF). With 0.072 um, 14 pins move, by 0.14 to 0.67 um along their edge.

.. list-table::
   :header-rows: 1

   * - figure
     - pins as placed
     - clearance 0.048 um
     - clearance 0.072 um
   * - pins moved
     - 0
     - 10
     - 14
   * - router markers at the die edges
     - 23
     - 8
     - see runs/README.rst
   * - markers elsewhere
     - 6
     - 1 (M2 short at 53.3, 52.3 um)
     - see runs/README.rst
   * - setup / hold WNS extracted (ps)
     - +27.6 / +9.6
     - +27.2 / +9.6
     -

The moved pins change the partition's interface: the LEF and the pin maps written from the final
database carry the new places, and a top that was floorplanned from the placement views must read
them again. The lasting cure is to place the pins after the grid, with the straps as blockages, or to
keep the straps off the die edge. Those are changes to the floorplan and grid steps, which this stage
works around.
