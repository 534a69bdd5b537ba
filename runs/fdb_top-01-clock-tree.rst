fdb_top clock tree: what the partition views tell the tree
===========================================================

The top's tree reaches the spine's 2,700 registers and the four partition clock pins, and the tree
builder takes each partition pin with the insertion delay that the partition's timing view gives.
The first tree was built on the views of the placed partition. Those have no tree inside, so their
clock pin carries the whole register load (940 fF) and an insertion delay of 0. The builder then
drove each partition pin as one heavy sink::

  [INFO CTS-0901]  Latency 539.1 - 558.7 ps, skew 19.6 ps, largest slew at a register 872.1 ps
  [WARNING CTS-0915] 4 clock net(s) may not reach the rails within a pulse ... clknet_leaf_1_clk: slews of 872 and 712 ps

At the fast corner the partition pins came 370 ps after the spine's registers. Every path into a
partition then missed hold by up to 334 ps, hold repair stopped at its buffer limit after 3,451
buffers, and the setup repair that followed was taken back.

We therefore built the top's tree on views written, one corner a session, from the partition's
clock-tree database (its own tree, placement estimates), until the routed views were ready. Those
views give the partition pin a load of 3 fF and an insertion delay of 233 to 313 ps at SS and 136
to 197 ps at FF, and the tree builder balanced the spine's registers against it.

.. list-table::
   :header-rows: 1

   * - figure (after repair, placement estimates)
     - placed views
     - clock-tree views
   * - partition pin arrival, SS (ps)
     - 451 to 587
     - 157 to 181
   * - setup WNS, SS (ps)
     - -43.5
     - +40.5
   * - hold WNS, FF (ps)
     - -334.3
     - +5.8
   * - hold buffers
     - 3,451 (limit reached)
     - 743
   * - standard-cell area (um2)
     - 2,573.7
     - 2,188.4

The scan enable is held by case analysis in both modes, and the repairs left its nets alone. Sign-off
measured 0.41 ns of slew at 12 SE pins against a limit of 0.32 ns. The clock-tree stage now lifts the
case analysis for one repair of limits before the tree, and the constraints are read again behind the
tree. Sign-off's electrical check then passed all 13 items.

Flat timing on the clock-tree views (estimated partition wires) put the spine's registers 40 to 47 ps
after the partition registers' mean at SS and 3 ps before it at FF. The builder placed the spine's
registers about 295 ps behind the partition pins at SS, near the view's late insertion delay of
313 ps, while the partition's registers average 248 ps behind the pin in flat timing. Every port group
met, and the offset is measured again on the routed views.
