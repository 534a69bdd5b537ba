fdb_top on the routed partition views
=====================================

The partition's routed views (written from its final database and extracted wires, one corner a
session) replaced the clock-tree views, and the top was rebuilt from synthesis to GDS. The routed
partition places its pins clear of its own M5 straps, so the markers at its north and south pins
are gone, and the top now routes without a marker. The views give an insertion delay of 226 to
311 ps at SS and 133 to 181 ps at FF.

Stages
------

The last run took the partition's views of 07:35 and the spine RTL with the management reset fix.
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
     - +38.6
     - 0
     - +6.0
     -
     -
     - 2,144.8
   * - global route, after repair
     - +35.0
     - 0
     - +6.3
     - 0
     -
     - 2,183.5
   * - detailed route
     -
     -
     -
     -
     - 0
     -
   * - ECO round, extracted
     - +52.8
     - 0
     - +6.4
     - 0
     - 0
     - 2,197.0

On the views of 06:43, sign-off's whole run passed placement, grid, macros, routing, lvs, ir,
parasitics, corners, slack (+73.2 ps setup, +8.8 ps hold), clocks and electrical. Its drc failed on
three rules that stock blocks never break::

  fail rule/M6.W.2: 790 of 'Max. vertical width of M6 : 640nm' at (217.93, 25.76) ...
  fail rule/V7.M7.EN.1: 171 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
  fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (70.40, 66.44) ...

The first two are the top's grid. Its M5 to M8 connections stack via arrays as long as the 1.6 um M8
strap, so the M6 landing is 1.536 um tall (the rule allows 640 nm), and the V7 array has one row more
than the V6 array (21 against 20), which leaves its last cut without M7 enclosure. With
``-max_rows 6`` on both M5 to M8 connections the M6 landing is 444 nm, both arrays have six rows, and
the platform deck found no M6.W.2 on a clip of the spine. The third lies inside the partition, at
(68.24, 59.5 to 66.4) um of its own outline in steps of 2.304 um, and the platform deck finds it in
the partition's GDS alone, in windows that the partition's own run did not draw.

Clock balance
-------------

The tree builder balances the spine's registers against the partition pins plus the views'
insertion delay. Flat timing puts the mean clock arrival of the top's registers at 429.7 ps at SS,
against 410.6 to 416.4 ps for the four partitions' own registers, and at 212.0 ps at FF, against
221.9 to 225.6 ps. The spine thus clocks within 20 ps of every partition at both corners, where the
clock-tree views had left it 40 to 47 ps late at SS.

Flat timing
-----------

Both netlists, each level's extracted wires (the partition's under the path of each copy), both
modes and both corners: every port group meets in every context, and so does the whole design
(setup +25.3 ps at SS, hold +6.0 ps at FF). The outside figures below count from the early and late
means of each copy's register arrivals, as a port delay on the register nearest the mean times. The
spine edge keeps a wide margin, while the north and south edges and the outer reset exceed their
budgets:

.. list-table:: Outside delay at the partition pins, func (ps)
   :header-rows: 1

   * - group
     - budget max / min
     - flat max (SS), worst context
     - flat min (FF), least context
   * - north in
     - 385 / 0
     - 498.3 (``u_pipe0``)
     - 18.6 (``u_pipe3``)
   * - north out
     - 450 / 0
     - 512.8 (``u_pipe1``)
     - 82.8 (``u_pipe2``)
   * - south out
     - 450 / 0
     - 502.1 (``u_pipe1``)
     - 40.7 (``u_pipe1``)
   * - spine in
     - 550 / 0
     - 345.7 (``u_pipe3``)
     - 29.3 (``u_pipe2``)
   * - spine out
     - 550 / -40
     - 256.7 (``u_pipe3``)
     - 1.2 (``u_pipe1``)
   * - reset in
     - 300 / 0
     - 325.7 (``u_pipe0``)
     - 33.1 (``u_pipe2``)
   * - scan in / out
     - 550 / 0
     - 261.7 / 291.8 (``u_pipe0``)
     - 16.5 / 34.1 (``u_pipe1``)

The north and south excess comes from the top's floorplan: its core is exactly as tall as the
partitions, so the planned rows above and below them do not exist, and each port buffer stands in a
repeater channel or the spine. On the views of 06:43 one lookup bit ran::

  pipe0_lkp_mac[18] (in)   18.1 fF  143.6 ps slew   59.4 ps
  input5124/Y (BUFx6f)     19.0 fF                  44.7 ps
  u_pipe0/lkp_mac[18]                              937.0 arrival, 70.3 slack

On the last run, sign-off's slack, electrical and clocks checks passed (setup +48.9 ps, hold +5.9 ps) after the flow restored the buffer on
``rst_n``, which setup repair had taken out of the ECO round. Unchecked on the last run: drc, lvs and
the function checks, which a whole run judges.
