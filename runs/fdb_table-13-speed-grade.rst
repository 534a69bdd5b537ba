fdb_table 13: release 2.0 at 0.800 ns
======================================

Release 2.0 implements the block again from RTL at 0.800 ns (1.25 GHz), on release 1.1's floorplan,
pins and grid. The constraints, both design descriptions and every bench run take the period of
800 ps; the budgets were derived before the first partition run and revised once from the first flat
run (doc/budgets.rst, Release 2.0 budgets at 800 ps).

First run on release 1.1's RTL
------------------------------

Run table-51 synthesized release 1.1's RTL (merged into ``rtl/``) against the 800 ps constraints and
laid it out on the unchanged floorplan. Synthesis at the shorter period gave 14,745 cells and
2,298.8 um2 (1.1: 14,629 cells), and the router's timer read -2.3 ps after detailed routing and
0.0 ps after the ECO stage. The sign-off's timing alone (``--only timing``) read +3.1 ps setup and
+8.2 ps hold. Run top-17 built the top on its views, and its flat run read 0.0 ps setup and +5.0 ps
hold. The worst flat path was the same in all four copies::

    Startpoint: u_pipe1/g_table[0].g_used.u_bucket.bad$_DFF_P_
    Endpoint: u_pipe1/u_queue.lrn_fid[7]$_SDFFE_PP0P_
      47.9  475.4 v u_pipe1/g_table[0].g_used.u_bucket.bad$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      ...   (OR2, NOR2, OR3, BUFx6f, OA22, OA211, OA331, INV, AO32, AND4, AND3)
      31.0  917.1 v u_pipe1/_17083_/Y (AO32x1_ASAP7_75t_SL)
      ...   (OA21, OA21, OR4, OR2x6, BUFx6f with a fan-out of 27, OA211, NAND2)
            1144.3   data arrival time
       0.0   slack (MET)

That path runs from the bucket's ``bad`` flag through the leftmost-hit mux of the destination, the
9-bit compare of that destination with the slot's port (``result_move``), the learn decision and the
duplicate check, into the bypass select of the 86-bit ``lrn_`` register. Together with run record
fdb_table 12 (``slot_index[116]`` to ``g_reserve[3].index_stored[22]``, -65.6 ps on release 1.1's
database), it set the RTL change below.

RTL change
----------

No stage was added from L1 to the spine's broadcast register, and no edge at which the places or
``lrn_occ`` take a broadcast moved. Every compare that the paths above cross was moved a cycle
ahead, onto the slot of cycle t+4, and is applied at the same edge as before:

- Each bucket registers, beside each entry's destination, whether that entry is learned and holds
  another destination than the slot's port (``move_ok``). The decision takes the bit of the leftmost
  hit, in place of the destination mux and compare (paths into ``lrn_`` through ``result_move``).
- The learn queue registers, for each normal place and for the ``lrn_`` register, whether the key
  and port that it will hold after the edge equal those of the slot of t+4. For each reserved
  place it registers the same for the key and, for each sub-table, the bucket index. The learn
  duplicate, the merge of a DELETE_KEY and the merge of a DELETE_BUCKET then read one flop each (the
  58-bit and 8-bit compares on ``slot_index[116]``'s path of record 12).

``make queue-lockstep`` runs the new queue against release 1.1's (tests/fixtures) in lockstep under
random stimulus from small pools of keys, ports and indexes: three seeds of 200,000 cycles, about
7,300 duplicate learns and 2,300 merged deletes each, no output differed. ``make queue-lockstep-bad``
gives a refilled normal place its old compare, and the lockstep fails at once. Both Murphi models
passed again, and every bench run passed under ``make sim`` except ``plants`` (below).

Run table-52 and the top
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - table-51 / top-17 (1.1 RTL)
     - table-52 / top-18 (2.0 RTL)
   * - synthesis: cells, area (um2)
     - 14,745, 2,298.8
     - 15,137, 2,361.3
   * - partition setup / hold, router's timer after the ECO stage (ps)
     - 0.0 / +8.6
     - +42.4 / +11.2
   * - partition setup / hold, sign-off (ps)
     - +3.1 / +8.2 (timing only)
     - +52.9 / +11.2
   * - top's own setup / hold, router's timer (ps)
     - +49.1 / +5.2
     - +40.2 / +5.1
   * - flat setup / hold, four contexts, func (ps)
     - 0.0 / +5.0
     - +40.2 / +6.8
   * - partition cell area after routing (um2)
     - 2,972.3
     - 3,062.6
   * - SLVT share of the partition's cells
     -
     - 9.7%
   * - global route overflow, partition
     -
     - 84 tracks (1.1: 5)
   * - router's DRC markers, partition
     - 0
     - 0

The partition's global route ended with 84 tracks of overflow on 84 gcell edges, against 5 in
release 1.1, and detailed routing closed it to no marker. The congestion map was not read for this
record. The floorplan, the grid and the pin order along each edge are release 1.1's; the flow's pin
placement moved ``clk`` 1.2 um south and reordered three ``lkp_port`` pins, and the partition's views
were committed again. The start utilisation is 42.0% (1.1: 40.5%), since synthesis at 800 ps gives
more cell area for the same outline.

The partition's sign-off of run table-52 (``--out build/signoff/t52``) passed every check of the
layout, timing in both modes at every corner, power (48.9 mW) and IR drop (0.21%). It failed on the
committed views, since fixed, on the recorded figures of release 1.1, and on the bench run
``plants``.

The plants run
--------------

The testbench's ``plants`` run fails at exactly 0.800 ns, on the RTL of both runs and on the
synthesized and final netlists::

    ERROR cycle 65752: destination word 800040 of sub-table 3 bucket 37: register 0021 reads
    00000027, expected 00000026 under mask ffffffff

It passes at 0.790, 0.810, 0.850 and 0.888 ns. A monitor bound into the partition for this record
(not committed) showed the cause in pipe 0: the bench's lookup of the planted word raises
DELETE_BUCKET for sub-table 3, bucket 37, in cycle 65566, and the scrub, whose walk reaches that
bucket in the next maintenance slot, raises it again in cycle 65568. The first has left for the
spine by then, so the two are not merged, and both are broadcast. The interface note allows up to
three recovery deletes from one uncorrectable word and says that the scrub raises DELETE_BUCKET
again. The run counts one delete a site. The testbench is locked for release 2.0, so the run stays
in and fails, and the sign-off's coverage and mutants, which need every run to pass, are not
measured at 0.800 ns (signoff/pending).

Timing at 0.888 ns
------------------

``make grade-table GRADE_PS=888`` on run table-52 reads +130.4 ps of setup, and
``make grade-flat GRADE_PS=888`` on run top-18 reads +128.2 ps of setup and +6.8 ps of hold in
functional mode at SS and FF, with shift mode met, so the 2.0 databases also serve the 1.125 GHz
grade. These figures rest on the SRAMs' typical-only model and are estimates.

Recorded and release runs
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit e9e7723 (runs table-53 and top-19) gave
``SIGNOFF OPEN`` at both levels, open only on the plants run, the gate-level runs, coverage and
mutants that it stops, and at the top the partition's verdict. A clean checkout of b9ff79a (tag v2.0)
with an empty build folder rebuilt both levels with DEFs equal to runs table-52 and top-18 byte for
byte, and ``make signoff SIGNOFF_FLAGS=--release`` (1,563 s) gave ``SIGNOFF FAIL`` at both levels on
those items alone (runs table-54 and top-20), with the record check within 2% on every figure. The
own checks, ``make handoff`` and ``make handoff-bad`` passed, and ``make ci`` passed 15 of 15 steps on
another clean checkout (905 s)::

    SIGNOFF FAIL fdb_table (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF FAIL fdb_top (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels;
      not applicable: lock, frozen, antenna, rebuilt, faults
    handoff check: PASS, 21 files of commit b9ff79aed27c in build/handoff

