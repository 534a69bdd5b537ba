Partition 17: the partition's static drop across releases 1.1, 2.0 and 2.1
============================================================================

An analysis; it builds nothing new. The partition's static drop read 0.35% in release 1.1, 0.21% in
2.0 and 0.37% in 2.1, against its 1% share. The sign-off's drop check holds every M5 supply strap of
the partition at the supply and gives the worse rail in percent of the TT supply, 0.7 V, so the share
is 7.0 mV.

What was run and read: releases 1.1 (8ec2a68) and 2.0 (b9ff79a) were rebuilt in clean clones and only
the drop check was run on each (``signoff run signoff/fdb_table.toml --only ir``, which runs its
activity and power steps). Their power equals each release's recorded figure (44.4365 and 48.8781 mW)
and their drop rounds to the recorded one. Release 2.1's outputs (run table-63) were read, not re-run.
Not done: a solve with changed power, a 2.1 layout without the band passage's blockage, release 1.0,
the top level.

.. list-table:: Worst node of each release
   :header-rows: 1

   * - release, runs
     - drop
     - node
     - rail feeding it
   * - 1.1, table-49 and table-50 (database of table-48)
     - 0.35%, VSS, 2.43 mV
     - ``clkbuf_7_0__f_clk`` at (16.79, 32.40) um, between destination SRAMs 0 and 1
     - a rail stub cut at the SRAM halo, fed from the west only; the node 2.31 um past the last via
       stack, which carries 58 uA
   * - 2.0, table-53 and table-54 (database of table-52)
     - 0.21%, VDD, 1.44 mV
     - ``clkbuf_leaf_2_clk`` at (69.88, 82.35) um, a stub east of key SRAM 2
     - VSS 0.21% at (36.99, 48.06) um, on a full-width rail fed from both sides (100 uA)
   * - 2.1, table-62 to table-64 (database of table-61)
     - 0.37%, VSS, 2.59 mV
     - ``clkbuf_8_0__f_clk`` at (43.63, 44.28) um, between destination SRAMs 2 and 3
     - a stub fed from the west only; the node 2.36 um past the last via stack, which carries 89 uA

Inputs. The grid is the same in all three: the supply nets' section of the three DEFs is byte-equal
and ``flow/fdb_table/pdn.tcl`` has not changed since release 1.0; so are the 99 feed shapes a net, the
TT 0.7 V corner, the SRAM positions and figures, and the activity source (the bench's workload run,
every pin annotated). Total power moved 44.44, 48.88 (+10%, the 0.800 ns clock) and 48.61 mW
(-0.6%). Standard-cell power within 1.5 um of the worst node was 46 uW (1.1), 39 uW at the VDD node and
83 uW at the VSS node (2.0), and 59 uW (2.1). Each release's worst spot drops only 0.07 to 0.44 mV in
the other two releases.

Cause. With every strap held at the supply, a node's drop is the current of the cells around it
through the nearest via stacks and the 18 nm M1 and M2 rails, so it follows where the largest cells
land, not the total. The largest standard cells of the partition are the SRAMs' own clock buffers
(``BUFx6f``, 18 to 21 uW each), which the tree step places on the spot of a shared parent buffer
(``attach_sram_clocks``), so two or three of them and the parent sit within about a micron. In 1.1
(release 1.0's placement and tree, kept by its ECO) and in 2.1 that group landed on a rail stub beside
a destination SRAM, fed from one side; in 2.0 the new synthesis, placement and tree put it north of
the SRAM row on a rail fed from both sides, where more power dropped less, and a leaf buffer on a short
stub became the worst node. In 2.1 the group sits at the south-west corner of the band passage's soft
blockage; whether the blockage moved it there was not tested.

Notes found on the way:

- The integration note's drop table gave the shares at 0.63 V (6.3 and 12.6 mV); the check works at
  0.7 V, so they are 7.0 and 14.0 mV. Its measured column still gave release 1.0's figures. Both are
  corrected in release 2.2.
- The drop is not a recorded figure of the sign-off, so its record check passed the rise from 0.21% to
  0.37% without comment.
