fdb_table 08: setup of the flow against sign-off
================================================

Run table-13's final stage reads the worst setup slack as +49.0 ps at SS and the worst hold slack
as +8.3 ps at FF. Sign-off reads +73.1 ps and +8.1 ps on the same routed database. Sign-off's timing
was run again on that database (``signoff run signoff/fdb_table.toml --only timing -j 4 --out
build/signoff/corr_table``) and gave the same figures::

    PASS  slack        36 of 36 items passed, 93 s
    PASS  corners      11 of 11 items passed, 93 s
            note: one set of RC rules serves the slow and the fast corner
    figures: period_ns=0.888 setup_slack_ns=0.073066 hold_slack_ns=0.008131 timed_endpoints=16316

Both worst paths were then timed in separate sessions on build/fdb_table/final.odb with the
partition's SDC. The starting point was the final stage's session (both corners,
build/fdb_table/final.spef), which gave +49.0 again, and one input was changed at a time until the
session matched sign-off's. Sign-off's extraction, Liberty copies and timer then gave +73.1 again.

Cause
-----

The two analyses report different worst paths. The flow's runs from
``u_queue.g_normal[2].key_stored[6]`` to ``u_queue.lrn_occ[6]`` (flow +49.0, sign-off +76.0). Sign-off's
runs from ``u_queue.lrn_mac[13]`` to the enable of the clock gate ``u_queue.u_output_gate`` (sign-off
+73.1, flow +65.0). On the flow's path, 26.4 of the 27.0 ps come from cell delays in the data path.
The clock latencies agree within 1.1 ps and the wire delays within 0.1 ps. Both analyses apply the
SDC's 5% derates, 25 ps of uncertainty and 25.5 ps of CRPR.

The difference has two causes, and neither is an error in the flow:

- Joint switching accounts for 16 ps. Three cells on the flow's path have one net on two of their
  inputs: ``_17498_`` (AO32x1, A2 and A3 on ``_05574_``), ``_17500_`` (AO33x2, A1 and B1 on
  ``_05575_``) and ``_19260_`` (AO33x2, A1 and B1 on ``_06155_``). By default, the router's timer
  treats such inputs as switching together and adds a delay to the table value. Sign-off reads each
  arc from the Liberty table with the other inputs held still. With the same wires, the three arcs
  take 7.0, 3.8 and 7.3 ps longer in the flow. When that modelling is turned off, the flow reads +68.2
  on its path and +65.0 for the design. The tables assume that one input switches at a time, so the
  flow's reading is the safer of the two.
- The extraction accounts for 8 ps. The flow extracts with the router's own extractor and folds the
  couplings into ground capacitance. Sign-off extracts afresh with OpenROAD's extractor, from the same
  rules file (rcx_patterns.rules), with via resistances of its own, and keeps the couplings. Both use
  one extraction for every corner, and sign-off's three SPEF files are identical. Over the 19,525 nets,
  the flow's SPEF has 13% more capacitance on the median net (29.1 pF against 27.0 pF in all) and 1.6%
  less resistance. When sign-off's SPEF is read into the flow's session, the path moves by 7.8 ps to
  +76.0 and the design by 7.5 ps to +72.5.

Sign-off's own timer adds the last 0.6 ps, mostly in the CRPR of its clock-gating check (26.0 against
25.5 ps). Several other inputs were changed one at a time and none of them changed the figure: the
second corner in the flow's session (+49.0 with the slow corner alone), reading the DEF rather than
the .odb, the estimated wire values for the clock, and the clock-gate conditions that sign-off
removes from its Liberty copies.

Hold differs by 0.2 ps, and both analyses find it on the same path, from ``slot_read[12]`` into the
scan input of ``g_table[3].g_used.u_bucket.match[0]``. On sign-off's SPEF the flow's session reads
+8.13, so this part of the difference also comes from the extraction.

.. list-table:: Worst setup at SS, one change at a time (ps)
   :header-rows: 1

   * - session
     - design
     - flow's path
     - sign-off's path
   * - final stage of run table-13 (both corners, flow's SPEF)
     - +49.0
     - +49.0
     - +65.0
   * - slow corner alone
     - +49.0
     - +49.0
     - +65.0
   * - joint switching off
     - +65.0
     - +68.2
     - +65.9
   * - sign-off's SPEF
     - +72.5
     - +76.0
     - +72.5
   * - sign-off's timer, SPEF and Liberty copies
     - +73.1
     - +76.0
     - +73.1

.. list-table:: The flow's worst path, stage by stage (ps)
   :header-rows: 1

   * - stage
     - flow
     - joint switching off
     - sign-off
   * - launch clock latency
     - 298.4
     - 298.4
     - 297.3
   * - data path, cells
     - 768.0
     - 749.3
     - 741.6
   * - data path, wires
     - 8.1
     - 8.1
     - 8.2
   * - capture clock latency
     - 256.0
     - 256.0
     - 255.5
   * - uncertainty
     - -25.0
     - -25.0
     - -25.0
   * - CRPR
     - +25.5
     - +25.5
     - +25.5
   * - library setup time
     - -20.9
     - -20.4
     - -20.8
   * - slack
     - +49.0
     - +68.2
     - +76.0

The first of the three cells, as the final stage's session, the same session with joint switching
off, and sign-off's session report it (fanout, load in fF, slew, delay and arrival in ps)::

    flow          2    1.4   26.4   42.4  496.0 ^ _17498_/Y (AO32x1_ASAP7_75t_L)
    joint off     2    1.4   26.4   35.4  489.0 ^ _17498_/Y (AO32x1_ASAP7_75t_L)
    sign-off      2    1.3   25.5   34.8  484.6 ^ _17498_/Y (AO32x1_ASAP7_75t_L)

No change to the flow is recommended. On this partition, the flow's setup figure can be expected to
lie about 24 ps below sign-off. Of that, 16 ps is joint switching, which sign-off does not model, and
8 ps is the difference between the two extractors. Repairs in the flow therefore keep that much margin.
Sign-off's figure remains the one that decides.

Not checked: setup ends other than the two worst paths were not compared. Which extractor comes closer
to the silicon was not checked, because there is no third reference. The joint-switching delay
of the three cells was not checked against a circuit simulation. Shift mode and the typical corner
were not compared.
