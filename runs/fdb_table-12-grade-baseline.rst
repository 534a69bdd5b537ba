fdb_table 12: release 1.1 timed at 0.800 ns
============================================

Release 2.0 takes the block from 0.888 ns to 0.800 ns. As a baseline, release 1.1's routed databases
were timed at 800 ps without any change to the layout. The partition is run table-50's ECO database
(patch.odb with patch.spef) and the top is run top-16's final database. Both were timed with release
1.1's constraints (``git show v1.1:constraints/fdb_table.sdc`` and ``fdb_top.sdc``) in which only the
functional period was changed, together with the top's four ``set_max_delay -ignore_clock_latency``
bounds of one period. These constraints still give the scan ports release 1.1's budget of 550 ps, not
the 450 ps of the head's constraints. Corner, uncertainties and derates are those of sign-off (SS
0.63 V 100 C, 25 ps setup and 10 ps hold uncertainty, 5% on cells and nets, 10% on the SRAMs).

The new ``make grade-table`` and ``make grade-flat`` (flow/grade.mk, scripts/grade_timing.tcl) copy
the constraints with the period changed and time one partition database, or both levels flat. Below,
``R11`` stands for the folder that holds release 1.1's build outputs and ``OUT`` for the run folder::

    make grade-table GRADE_PS=800 GRADE_FROM_PS=888 GRADE_TABLE_SDC=OUT/v11_fdb_table.sdc \
      GRADE_ODB=R11/fdb_table/patch.odb GRADE_SPEF=R11/fdb_table/patch.spef GRADE_OUT=OUT/table_800
    grade timing: table SS setup, period 800 ps, worst -65.6 ps, TNS -12863.3 ps, 472 of 8166 endpoints failing

At 888 ps the same session reads +22.4 ps, which is the figure of run table-50's final stage. With
sign-off's extraction of the same database (``GRADE_SPEF=R11/signoff/fdb_table/parasitics/SS.spef``),
it reads -50.4 ps with 344 endpoints failing. Sign-off's own endpoint list of release 1.1 at 888 ps
(timing/func/SS/sta.tsv of its output, setup lines under 0.088 ns) has 327 setup endpoints under 88 ps, which are the endpoints that fail at 800 ps in its timer, and
321 of them are in the learn queue. Its worst is +40.2 ps, or -47.8 ps at 800. The router's timer is
the more pessimistic for the reasons given in the record "fdb_table 08: setup of the flow against
sign-off" (joint switching and extraction). The same classes lead in all three analyses, with fewer endpoints on sign-off's wires.

Cause
-----

The failures are almost all in the learn queue (450 of 472 endpoints). Of the 472 endpoints, 310
have their worst path from a single register, ``slot_index[116]``. This register holds bit 4 of the
subtable 2 index in the slot of cycle t+5 (``slot_index[5][20]``). It is an SDFHx1 whose QN drives
8.7 fF at a 143 ps slew, followed by an INVx1 with a fan-out of 4 and a 104 ps slew. Those two stages
take 236 ps. The same bit of the other three subtables enters the same logic from ``slot_index[100]``,
``[108]`` and ``[124]``, whose worst paths read +18.3, +53.2 and +26.2 ps. The worst path from
``slot_index[118]``, the index bit that the last mux takes directly, reads -27.4 ps.

The worst path (-65.6 ps) runs through ``fdb_table_decide`` and ``fdb_table_queue`` in the order
below. All 20 worst paths of the report start at the same register and share the chain up to the
allocation. The logic is named from the cells' fan-in and fan-out registers.

- ``bucket_delete_index = slot_index[8*bad_table +: 8]``, the leftmost-bad-bucket index mux. It is
  built from AO32 and AO221 cells whose selects come from ``bad`` and ``slot_read`` of all four buckets
  (128 ps).
- ``bucket_delete_same[2]``, the compare of that index with ``reserve_index[2][7:0]`` (AO32, AND4,
  AO33), and ``bucket_delete_merged`` and ``bucket_delete_store`` (NOR2, AND2), 179 ps in all.
- The allocation chain ``bucket_delete_alloc``, ``key_delete_alloc`` and ``reserve_alloc``. It meets
  ``key_delete_valid`` from the hit logic, and its OR3 feeds a buffer with a fan-out of 10 (151 ps).
- The ``index_stored`` mux of reserved place 3 (``key_delete_alloc ? key_delete_index :
  {4{bucket_delete_index}}``), 88 ps, into a flop that sits 42 ps earlier on the gated clock than the
  launching flop. CRPR returns 18.5 ps of that.

The reserved places' key stores, table and kind bits and valid bits, the age-order bits
``reserve_older`` and the reserved places' clock-gate enables end the same chain at other muxes. The
second cone (-60.5 ps) starts at ``u_decide.write_index[2]`` on the decision gate's clock. It compares
``write_index`` with normal place 2's ``index_stored[31:24]`` (XNOR2, AO33, AND5), which is the
``updated()`` of ``next_occ`` for a popped normal place. It then runs through the ECO's cells
``patch_302`` to ``patch_319`` into ``lrn_occ[7]``. The third cone starts at the normal places' keys
(``g_normal[2].key_stored[6]``, -30.7 ps). It passes the 58-bit ``normal_stale`` compare with
``record_key``, which holds the joint-switching cells of record 08, then ``normal_live``,
``normal_oldest`` and ``normal_alloc``, and ends in ``occ_stored`` or, through the ``next_*`` mux, in
``lrn_mac``, ``lrn_index`` and ``lrn_fid``. The output gate's enable (-28.6 ps) is the
``learn_duplicate`` compare of ``{lrn_fid, lrn_mac}`` with ``learn_key``, followed by ``learn_bypass``
and ``output_load``.

Outside the queue, the SRAM address registers fail on the key hash of the broadcast key
(``broadcast_key[42]`` through XNOR2 and full-adder cells into ``sram_address[9]``, -22.1 ps). The key
syndromes fail on the syndrome tree behind the key SRAM's read data, at -13.3 ps. This figure is an
estimate, because it rests on the SRAM's typical-only model. The bucket's ``bad`` and ``corrected``
flags fail behind the syndrome registers, at -7.5 and -3.7 ps. No normal place's data store, no
``lrn_op`` bit, no register of the maintenance decision and no port fails in the router's timer on the
flow's wires. Their worst are +7.6, +10.8, +8.0 and +3.8 ps.

.. list-table:: Failing setup endpoints by class at 800 ps (count / worst slack in ps)
   :header-rows: 1

   * - class (endpoint names)
     - router's timer, flow wires
     - router's timer, sign-off wires
     - sign-off at 888 ps, under 88 ps
   * - reserved places, key stores (``g_reserve[*].key_stored``)
     - 172 / -51.3
     - 120 / -35.8
     - 120 / -35.2
   * - reserved places, index stores (``g_reserve[*].index_stored``)
     - 123 / -65.6
     - 84 / -48.5
     - 84 / -47.8
   * - reserved places, table, kind and valid
     - 5 / -42.3
     - 4 / -28.3
     - 4 / -27.7
   * - normal places, data stores
     - 0
     - 0
     - 0
   * - ``lrn_mac``
     - 48 / -28.7
     - 48 / -19.3
     - 43 / -11.5
   * - ``lrn_index``
     - 32 / -26.9
     - 29 / -18.2
     - 21 / -15.7
   * - ``lrn_fid``
     - 10 / -27.3
     - 9 / -17.4
     - 9 / -11.3
   * - ``lrn_occ``
     - 8 / -60.5
     - 8 / -50.4
     - 8 / -45.2
   * - ``lrn_port``
     - 8 / -24.2
     - 4 / -11.9
     - 3 / -4.0
   * - ``lrn_table``
     - 2 / -21.0
     - 2 / -12.3
     - 2 / -6.1
   * - ``lrn_op``
     - 0
     - 0
     - 0
   * - occupancy stores (``g_normal[*].occ_stored``)
     - 25 / -30.7
     - 16 / -19.7
     - 15 / -12.7
   * - clock-gate enables of the queue
     - 11 / -61.3
     - 8 / -45.3
     - 8 / -44.6
   * - age-order bits (``reserve_older``)
     - 6 / -42.4
     - 4 / -26.9
     - 4 / -21.1
   * - learn queue in all
     - 450
     - 336
     - 321
   * - SRAM address registers
     - 15 / -22.1
     - 4 / -12.5
     - 3 / -10.9
   * - key syndromes (estimate)
     - 4 / -13.3
     - 3 / -8.5
     - 3 / -8.3
   * - maintenance decision (``u_decide``)
     - 0
     - 0
     - 0
   * - ports
     - 0
     - 1 / -2.2 (``lkp_ready``)
     - 0
   * - other (bucket ``bad`` and ``corrected``)
     - 3 / -7.5
     - 0
     - 0
   * - all, TNS
     - 472, -12,863 ps
     - 344, -7,416 ps
     - 327, -6,711 ps

Flat timing
-----------

Both levels were timed flat with the top's constraints at 800 ps. The project's flat check runs
first, then a setup session at SS and a hold session at FF, both of which list every endpoint::

    make grade-flat GRADE_PS=800 GRADE_FROM_PS=888 GRADE_TOP_SDC=OUT/v11_fdb_top.sdc GRADE_OUT=OUT/flat_800 \
      FLAT_TOP_NETLIST=R11/fdb_top/final.v FLAT_TOP_SPEF=R11/fdb_top/final.spef \
      FLAT_TABLE_NETLIST=R11/fdb_table/patch.v FLAT_TABLE_SPEF=R11/fdb_table/patch.spef \
      FLAT_RUNS="func:SS func:FF shift:SS shift:FF"
    grade-flat: 800 ps func  SS whole design: worst setup -71.7 ps, worst hold 24.0 ps, 0 loaded nets without parasitics
    grade-flat: 800 ps func  FF whole design: worst setup 210.8 ps, worst hold 8.0 ps, 0 loaded nets without parasitics
    grade-flat: 800 ps shift SS whole design: worst setup 446.2 ps, worst hold 24.0 ps, 0 loaded nets without parasitics
    grade-flat: 800 ps shift FF whole design: worst setup 632.6 ps, worst hold 8.0 ps, 0 loaded nets without parasitics
    grade-flat 800 ps setup SS: u_pipe2 worst -71.7 ps, TNS -14473.7 ps, 480 of 8027 endpoints failing

The whole target took 24 s. Every port group of every copy meets setup and hold at 800 ps,
and the worst is ``north_in`` of u_pipe3 at +67.2 ps. The clock offsets of the copies stay within the
30 ps window (-21.8 ps at most). The flat check fails at SS on the whole design's negative slack
alone.

.. list-table:: Flat timing at 800 ps, functional mode (ps)
   :header-rows: 1

   * - context
     - setup SS, worst
     - setup SS, failing
     - worst path at SS
     - hold FF, worst
   * - u_pipe0, outer normal
     - -65.6
     - 472
     - ``slot_index[116]`` to ``g_reserve[3].index_stored[22]``
     - +8.0
   * - u_pipe1, inner normal
     - -65.6
     - 476
     - the same
     - +8.0
   * - u_pipe2, inner mirrored
     - -71.7
     - 480
     - ``lrn_mac[23]`` to ``g_normal[2].occ_stored[7]``
     - +8.0
   * - u_pipe3, outer mirrored
     - -65.6
     - 472
     - the same as u_pipe0
     - +8.0
   * - top
     - +21.4
     - 0
     - ``u_spine.u_check.held_drops[1]`` to ``u_spine.g_counter[7].u_counter.value[31]``
     - +8.0

Inside u_pipe0, u_pipe1 and u_pipe3 the worst path is the partition's own. In u_pipe2, the INVx1
that drives the pin ``lrn_mac[23]`` from the register's QN also feeds the ``learn_duplicate`` compare.
That pin carries 9.9 fF with the top's wire, and the cell's slew reaches 153 ps. As far as the
fan-outs show, the path then runs through ``learn_accept``, ``learn_store`` and ``normal_alloc`` into
the occupancy store of normal place 2.
It reads -26.2 ps in the partition alone, where the constraints load each output with 4 fF. The top's
own worst path is the 32-bit increment of statistics counter 7. The worst hold path at FF is the
same in every copy, ``slot_read[12]`` into the scan input of ``g_table[3].g_used.u_bucket.match[0]``,
as in the record "fdb_top 06: hold inside a partition, flat against alone". The top's worst is
``mgmt_addr[6]`` into ``u_spine.u_mgmt_port.field_address[6]``. Hold does not depend on the period.

Checks of the targets
---------------------

A run fails when its session fails or leaves no endpoint line, and never on negative slack alone. It
was seen to fail on a missing SPEF and on constraints without a clock::

    grade timing: FAIL GRADE_SPEF is missing or empty (.../missing.spef)
    grade: FAIL fdb_table_setup, session exit 1, 0 endpoint lines

    grade: FAIL fdb_table_setup, session exit 1, 0 endpoint lines
    [WARNING STA-0351] clock 'clk' not found.

Both runs exited 2. A copy of the constraints without a period line to change also stops the run
(``grade-table: no functional period of 800 in .../v11_fdb_table.sdc``).

Not run
-------

Sign-off was not run at 800 ps, and no layout was changed or rebuilt. The head's constraints and RTL
were not timed. The TT corner was not timed. The partition alone was not timed for hold or in shift
mode, where the flat sessions stand in. The classes were read from endpoint names and the worst path
of each endpoint. A path that fails only behind a worse one into the same endpoint is not counted
separately.
