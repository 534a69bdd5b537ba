Top 12: release 2.3's function change in metal alone
=====================================================

Release 2.3 adds ``STATUS`` bit 4 "uncorrectable seen" and makes ``ID`` read 0x4644_4202, on the
routed databases of release 2.2, with the top's spare cells alone ("Nunivak-FDB plan", Release 2.3).
The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``; rtl/ and tb/ stay as 2.2 has
them. The top's stage is ``make metal-top`` (``flow/fdb_top/metal*.tcl``), which writes
``build/fdb_top_metal/final.*``.

Start: run top-32's database, rebuilt by make from 2.2's RTL and scripts (``build/fdb_top/final.def``,
sha256 1613d0b7..., equal to top-34's and top-36's).

The change
----------

The patch was drawn by hand at the inputs of the four changed registers and keeps every 2.2 cone. It
uses 15 spares, all in spine clusters 4 and 5:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_spine_4_nor2``
     - ``_03968_``, ``_03975_`` (report or reset, pipes 0 and 1)
     - ``eco_no_report_01``
   * - ``spare_spine_4_inv1``
     - ``_03982_`` (pipe 2)
     - ``eco_no_report_2``
   * - ``spare_spine_4_xor2``
     - ``_03988_`` (pipe 3), B on the cluster's high tie
     - ``eco_no_report_3``
   * - ``spare_spine_4_and2``
     - ``eco_no_report_2``, ``eco_no_report_3``
     - ``eco_no_report_23``
   * - ``spare_spine_4_nand2``
     - ``eco_no_report_01``, ``eco_no_report_23``
     - ``eco_report``
   * - ``spare_spine_5_and2``
     - ``_08452_`` (access state, read), ``_08491_`` (address 1)
     - ``eco_status_read``
   * - ``spare_spine_5_nor2``
     - the flag's QN, ``eco_status_read``
     - ``eco_flag_kept``
   * - ``spare_spine_4_ao22``
     - ``net2204`` (core reset_n) with ``eco_report``, ``net2204`` with ``eco_flag_kept``
     - ``eco_flag_next``
   * - ``spare_spine_4_flop0``
     - D ``eco_flag_next``; clock leaf, scan enable and scan input kept
     - QN ``spare_spine_4_flop0_scan_out`` (also the next flop's scan input)
   * - ``spare_spine_4_inv4``
     - the flag's QN
     - ``eco_flag``
   * - ``spare_spine_5_ao22``
     - ``_08593_`` (2.2's D of bit 4) with the high tie, ``eco_status_read`` with ``eco_flag``
     - ``eco_response_4``, to ``response_data[4]/D``
   * - ``spare_spine_5_inv1``
     - ``_08644_`` (no read of ``ID``)
     - ``eco_id_read``
   * - ``spare_spine_5_or2``
     - ``_08516_`` (2.2's D of bit 1), ``eco_id_read``
     - ``eco_response_1``, to ``response_data[1]/D``
   * - ``spare_spine_5_nand2``
     - ``_08497_`` (2.2's D of bit 0), ``_08644_``
     - ``eco_response_0_n``
   * - ``spare_spine_5_inv4``
     - ``eco_response_0_n``
     - ``eco_response_0``, to ``response_data[0]/D``

``make metal-proof`` proved the eight reused nets equal to their functions before the change, by
evaluating each cone and the claim on every assignment of the registers they read (4 to 20 bits);
``make metal-proof-bad``, which claims that ``_08491_`` is the address of ``ID``, fails on it. The
stage (run top-37) then connected the spares, moved the three D pins and routed 30 nets on M2 to M4 (detailed
route 62 s; the stage about 2 minutes). The router moved the wires of 5,061 other nets, so the second
session held all 16,638 others as special wiring, routed the 30 among them and spliced their wires
into the patched DEF. ``make metal-wires-top`` found every other net with the start's wires;
``make metal-wires-top-bad`` moved one wire of ``_00001_`` and failed on it alone. The last session's
spare check found every spare as placed and the 15 connected. The router's own check found no
marker.

Judgement
---------

Whole sign-off at a7b0571 (``make signoff``, 26 minutes; runs table-72 and top-38, not recorded):
SIGNOFF PASS at both levels, own checks pass. At the top::

    PASS  frozen       11 of 11 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  rtl          7 of 7 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 531 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 885 s
    SIGNOFF PASS fdb_top: 31 passed; not applicable: antenna, rebuilt, faults

- frozen against the routed 2.2 top: base layers, pins, outline and ports kept; V0, V7, M8, V8, M9,
  V9 and the pad layer unchanged; cells added, removed, resized and moved 0, 0, 0, 0; nets rerouted 30.
- equiv: the patched netlist equals the 2.3 RTL resynthesized (``make synth-top-eco``: 11,831 cells,
  27 more than 2.2's synthesis), with ``scan_en`` held low.

.. list-table:: The top before and after the change
   :header-rows: 1

   * - figure
     - 2.2 (top-34)
     - 2.3 (top-38)
   * - setup, hold (ps)
     - +36.1, +7.2
     - +35.6, +7.2
   * - flow's own setup, hold (ps)
     - +29.9, +3.7
     - +30.0, +3.7
   * - flat setup, hold (ps)
     - +25.4, +7.3
     - +25.4, +7.3
   * - flat at 0.888 ns, setup and hold (ps)
     - +113.4, +7.3
     - +113.4, +7.3
   * - power (mW), drop
     - 198.5, 1.54%
     - 198.5, 1.54%
   * - mutants, control mutants
     - 96.7%, 85%
     - 96.7%, 85%

Every port group of every copy lies within its budget in both modes at SS and FF (``make
flat-timing``, 148 groups). The partition's sign-off (table-72) gives 2.2's figures: +32.1 / +12.1 ps,
48.7 mW, 0.16%, mutants 93.3% / 85%.

The partition is 2.2's and was not reopened. Its files in the 2.3 build equal those of the 2.2 release
run (top-36's build) by sha256: ``final.def`` 9d7e77a3..., ``final.v`` cfbbc1cb..., ``final.spef``
4b872b0e..., ``final.odb`` 580be294..., ``fdb_table.lef`` 6879449c..., the SS, TT and FF views
e7bd6376..., 91e059d3..., 0d08bed6..., and both pin maps. Its GDS differs in the stream dates alone:
``scripts/gds_digest.py``, which hashes a stream with those dates set to zero, gives a071e74d... for
both (it stops with 2 on a file that is no stream).

Bench and checks
----------------

The new checks run at the end of the ``registers`` and ``resets`` runs, after every existing check of
the run and its ``+then=`` partner, so no existing check changed. ``make sim`` passes its 16 runs at
0.800 and 0.888 ns. The report sweep reached offsets -7 to +5 cycles at 0.800 ns and -5 to +7 at
0.888 ns from the clearing read's core cycle, each with the outcome of "Nunivak-FDB interface",
Uncorrectable seen. Nine RTL copies with a planted mistake were run against the bench: the flag not
cleared by the read, the clear winning over a report, ``ID`` left at 0x4644_4201, a write clearing the
flag, the read returning the report directly, a management reset clearing the flag, a core reset not
clearing it, only pipe 0 setting it, and the report reaching the flag a cycle late. Each failed
``make sim``. The last is found only by the pin monitor (``tb/fdb_tb_pins.sv``), which places the
read's core cycle, and the sign-off's bench build leaves the monitor out, so the sign-off's bench would
pass it. No mutant of the sign-off's draw fell on the new logic.

Scan shift of the top passed on the changed netlist: chain 16 holds 2,965 flops with its 76 spares,
the flag's flip-flop among them, and every bit came out as shifted in. The four-state run on the 2.3
RTL passed. ``make spares`` keeps the 20 um coverage on the 2.2 base layout (17.58 um); on the 2.3
layout the nearest free spare of a type that the change used lies up to 33.1 um from a function cell,
between the two used clusters, with no limit claimed (``make spares-free``).

What failed on the way
----------------------

- The first patch took the pipes' reports from the event registers' own outputs. Those start the
  uncorrectable counters' carry chains, and the wire to cluster 4 cost them 12 ps: the flow's setup
  fell from +29.9 to +17.8 ps. The counters' clock-gate enables carry the event or the reset, and the
  flag's reset term absorbs the reset, so the patch takes those; the flow's setup came back to +30.0.
- The first frozen table listed every layer from V4 up as unchanged. The nets that the change
  reroutes lose their old wires on M5 to M7 too, so it failed on V4 to M7; with M1 listed it failed on
  the new pin vias. The table lists V0 and V7 up.
- A first layout sign-off before the bench patch failed gatesim on the ``ID`` checks, which still
  expected 0x4644_4201, and levels, since the partition had no run of its own in that build.

A review draw of the top's mutants with another seed (``signoff run signoff/fdb_top.toml --only
mutants --seed 2``, run ``build/signoff/t23_mut2``, 8 minutes) failed: 23 of 30 caught in the whole
draw, 76.7% against the 85% bar, with the control draw passing. None of its mutants fell on the new
logic either. Its 12 survivors lie in release 2.2's logic: the learn queue's occupancy counts
(``fdb_table_queue.sv`` lines 76 to 81, in four copies) and one of its compares (line 483), the
command engine's ``done`` after reset, the management reset synchronizer's first stage, a bit of the
command's hash index and the decision's scrub mode. The sign-off's own draw gives 96.7%, so the bar is
met on that draw alone; the seed-2 survivors were not worked and stay open.

Not done: a mutant draw that falls on the new logic, and the pin monitor in the sign-off's bench
build.
