fdb_top on the routed partition views
=====================================

The partition's routed views (written from its final database and extracted wires, one corner a
session) replaced the clock-tree views, and the top was rebuilt from synthesis to GDS. The routed
partition places its pins clear of its own M5 straps, so the markers at its north and south pins
are gone, and the top now routes without a marker. The views give an insertion delay of 226 to
311 ps at SS and 133 to 181 ps at FF.

Stages
------

Slacks in ps, setup at SS and hold at FF. Up to global route they are on estimated wires, from the
ECO round on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router markers
     - area (um2)
   * - clock tree and repair
     - +11.8
     - 0
     - +8.4
     -
     -
     - 2,145.8
   * - global route, after repair
     - +31.4
     - 0
     - +9.0
     - 0
     -
     - 2,206.8
   * - detailed route
     -
     -
     -
     -
     - 0
     -
   * - ECO round, extracted
     - +67.8
     - 0
     - +9.0
     - 0
     - 0
     - 2,222.7

Sign-off's timing checks (slack, electrical, clocks) passed, with 73.2 ps of setup and 8.8 ps of hold
slack::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed

Clock balance
-------------

The tree builder balances the spine's registers against the partition pins plus the views'
insertion delay. Flat timing puts the mean clock arrival of the top's registers at 421.6 ps at SS,
against 403.2 to 417.9 ps for the four partitions' own registers, and at 217.0 ps at FF, against
231.9 to 237.7 ps. The spine thus clocks within 21 ps of every partition at both corners, where the
clock-tree views had left it 40 to 47 ps late at SS.

Flat timing
-----------

Both netlists, each level's extracted wires (the partition's under the path of each copy), both
modes and both corners: every port group meets in every context, and so does the whole design
(setup +37.1 ps at SS, hold +9.0 ps at FF). Against the budgets, the spine edge keeps a wide margin,
while the north and south edges and the outer reset exceed theirs:

.. list-table:: Outside delay at the partition pins, func (ps)
   :header-rows: 1

   * - group
     - budget max / min
     - flat max (SS), worst context
     - flat min (FF), least context
   * - north in
     - 385 / 0
     - 527.6 (``u_pipe0``)
     - 2.8 (``u_pipe2``)
   * - north out
     - 450 / 0
     - 528.2 (``u_pipe3``)
     - 57.0 (``u_pipe2``)
   * - south out
     - 450 / 0
     - 520.7 (``u_pipe0``)
     - 23.1 (``u_pipe2``)
   * - spine in
     - 550 / 0
     - 371.1 (``u_pipe0``)
     - 14.3 (``u_pipe3``)
   * - spine out
     - 550 / -40
     - 246.0 (``u_pipe3``)
     - -2.9 (``u_pipe0``)
   * - reset in
     - 300 / 0
     - 418.7 (``u_pipe0``)
     - 19.7 (``u_pipe2``)

The north and south excess comes from the top's floorplan: its core is exactly as tall as the
partitions, so the planned rows above and below them do not exist, and each port buffer stands in a
repeater channel or the spine, up to 90 um from both its port and its partition pin::

  pipe0_lkp_mac[18] (in)   18.1 fF  143.6 ps slew   59.4 ps
  input5124/Y (BUFx6f)     19.0 fF                  44.7 ps
  u_pipe0/lkp_mac[18]                              937.0 arrival, 70.3 slack

Unchecked here: drc and lvs on the final GDS, which the whole run judges.
