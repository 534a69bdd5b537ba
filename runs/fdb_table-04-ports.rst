fdb_table sign-off timing: ports without a buffer
=================================================

The first timing sign-off of the routed partition passed slack and clocks, with 49 ps of setup and
10.2 ps of hold slack, and failed one electrical item::

  FAIL  electrical   12 of 13 items passed, 118 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: wb_frame, wb_valid

Synthesis put no buffer on these two inputs, and no repair added one, since their paths met setup and
hold. Every other port had a buffer or inverter from the hold and setup repairs. The ECO stage now
lists the ports whose loads (for an input) or driver (for an output) include any cell other than a
buffer or inverter, gives each a BUFx2 under dont_touch, and runs its round.

A first version judged an output by every pin on its net, also the registers that read the output's
own net back, and buffered 89 ports where sign-off asked for two. Setup fell by 9 ps. An output is
now judged by its driver alone, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - no port step
     - all pins judged
     - loads and driver judged
   * - ports buffered in the ECO round
     - 0
     - 89
     - 3 (scan_en, wb_frame, wb_valid)
   * - nets routed again
     - 0
     - 734
     - 573
   * - router markers after the round
     - 0
     - 0
     - 0
   * - setup / hold WNS extracted (ps)
     - +27.5 / +10.2
     - +18.8 / +10.2
     - +27.4 / +10.2
   * - logic cell area (um2)
     - 2,932.1
     - 2,957.9
     - 2,951.9

The scan enable is held by case analysis in both modes, so sign-off does not ask for its buffer; it
gets one all the same, which costs nothing. The whole sign-off of this layout is recorded in
runs/README.rst.
