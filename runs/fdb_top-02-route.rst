fdb_top routing: partition pin edges and repairs near the blocks
================================================================

These runs used the clock-tree views of the partition (see fdb_top-01-clock-tree.rst).

Partition pin edges
-------------------

The first detailed route left 204 markers, every one of them within 0.1 um of a partition's north
edge (y 144.6 um)::

  [WARNING DRT-9910] 204 violations are left after 7 rounds; this layout does not close.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

The M8 strap at y 143.76 to 145.36 um straddles the north edge of all four partitions. Where it
crosses a partition's M5 straps, the grid drops via stacks whose M6 and M7 pads reach to 24 nm from
the edge, right beside the partition's north pins, which lie two M5 tracks apart. Taking the stack shapes
within 0.5 um of a partition's north or south edge off the grid (528 shapes, the stacks of that one
strap row) brought the markers down to 123 on the same wires and to 156 on a fresh route. Once the
partition moved its pins off its straps (fdb_top-03-final.rst), a route with every stack in place
closed without a marker, so the grid is no longer trimmed.

The rest are the partition's own. Seven pins of its abstract lie on its own M5 supply straps, and 18
more lie within 0.05 um of one, because the partition places its pins before its grid extends the
straps to the outline. A wire onto such a pin touches the strap::

  lkp_fid[0], lkp_mac[4], lkp_mac[6], lkp_valid, res_dest[1], res_dest[3] (and one more) overlap VDD or VSS
  Short net:VSS net:net7982 (31.488, 144.629) - (31.512, 144.720) on Layer M5

Sign-off's routing check counts these as 41 shorts. The top cannot mend them: the partition's pins
must keep clear of its straps.

Repairs near the blocks
-----------------------

The slew and load repair on global routes put 3,863 buffers on 3,782 nets, for noise on nets into
and over the partitions, which no limit of the libraries or constraints asks for, and grew the area
by 18%. The routed repair then hung chains of five buffers on the two-micron nets between lookup
ports and partition pins, for block pins whose timing arcs the fast view lacks, and took the slow
corner's setup slack to +0.3 ps::

  [INFO RSZ-9972] Found 3641 net(s) into or over blocks that need sharper edges.
  pipe3_lkp_mac[19] (in) -> load_slew5375 -> load_slew5373 -> load_slew5370 -> input3113 -> rebuffer3382 -> u_pipe3/lkp_mac[19]

We turned both kinds of repair off at the top (a tool setting), and the ECO round now runs the limit
repair only where a limit of the libraries or constraints is broken, then setup and hold repair on the
extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - stacks off the pin edges
     - block repairs off, ECO round
   * - setup WNS, SS (ps)
     - +25.2 (global route)
     - +0.3 (extracted)
     - +66.5 (extracted)
   * - hold WNS, FF (ps)
     - +9.4
     - +9.9
     - +8.9
   * - global-route overflow
     - 0
     - 0
     - 0
   * - router markers
     - 204
     - 155
     - 160
   * - standard-cell area (um2)
     - 2,592.2
     - 2,284.2
     - 2,239.1

Unchecked here: drc and lvs, which need the partition's routed GDS.
