fdb_table routing: the corners of the east destination SRAM
============================================================

The first detailed route ended with 40 markers that the router could not close, all but five at the
two east corners of the last destination SRAM (x 53.5 um), and stopped at filler placement because
only RVT fillers were named. The destination raw-word registers of sub-table 3 stand east of that
SRAM, while its pins face the channel on its west, so their nets run round the SRAM: some through
the two-row strip between the SRAM row and the south edge, the rest through the band above it. Both
turns meet the cells packed east of the SRAM::

  [WARNING DRT-9910] 40 violations are left after 10 rounds; this layout does not close.
  [INFO DRT-9984] Why: more wires than tracks want through passages beside blocks (one at 53.4 1.1 um)
  [ERROR DPL-0050] No fillers found for SLVTN.

Cutting global-route capacity (0.2 on M2 to M5 and 0.9 in the strip) overflowed 1,752 tracks. A cut
of 0.5 in the strip alone routed, but sent clock leaves round through the band: a launching register
came 58 ps after its capture (313 against 255 ps) and setup fell to -97.6 ps at global route. We
dropped the cuts and pad the logic cells at both corners by two sites on each side instead, keeping
the clock buffers where the tree put them. Fillers now cover all three threshold voltages.

The padded run met timing at global route and left 29 markers after detailed route. Its extraction
then refused the layout for 16 shorts (RCX-0577), so the flow step stopped after writing its DEF. We
rebuilt route.odb and route.spef from that DEF in a session of its own, and the extraction now keeps
its result with the shorts reported, so that the ECO round can go on from the wires.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - cuts 0.2 and 0.9
     - cut 0.5
     - padded corners
   * - global-route overflow
     - 0
     - 1,752
     - 0
     - 0
   * - setup WNS at global route (ps)
     - +11.6
     -
     - -97.6
     - +14.6
   * - hold WNS (ps)
     - +8.4
     -
     - +8.8
     - +5.9
   * - router markers left
     - 40
     -
     - stopped
     - 29
   * - setup / hold WNS extracted (ps)
     -
     -
     -
     - +27.6 / +9.6

The markers that remain are not at the corners alone. Of the 29, 23 sit on M4 and M5 at the north
and south die edges (x 29.3 to 32.3, 62.1 to 74.2 um), where signal pins on M5 meet the M5 supply
straps that the grid extends to the die boundary after the pins were placed. Three are M2 shorts at
the band's east end under the third key SRAM (53.5, 54.2 to 55.9 um). Neither is cured by the router;
the pins want to be placed clear of the straps (or the straps kept off the edges), which is a change
to the floorplan and grid steps. Not checked: whether the shorts at the pins are real in the GDS or
only in the router's model of the pins.
