Top 14: a learn at the pins behind a landed insert (release 2.5)
==================================================================

Release 2.4's queue guard found the spine writing a learn that waited at its pipe's ``lrn_`` pins
while an insert of the same key landed (record fdb_top 13, A design fault found). Release 2.5 mends
the spine and lays the top out again from the release RTL. The partition's RTL, SDC and layout, both
limit files and release 2.3's patch are unchanged.

Cause and fix
-------------

A learn held at the pins behind its pipe's occupied input or check register outlasts grants A and
B. The spine compared an arriving learn with those two grants only, and its stale flag for a request
at the pins was set for an identical DELETE_BUCKET alone, so an insert that landed while the learn
waited was never compared with it. The partition cannot drop it either, since its frame record
covers the waiting places and the entering request, not the output register.

The stale flag is now also set in phase 1 for a learn whose key B inserts, and a learn taken with
the flag is dropped in the input stage and counted in ``DUPLICATE_COUNT`` (``fdb_spine_intake``,
``fdb_spine_check``; "Nunivak-FDB spine", Duplicates). The key compare reads the pipe's input
register, whose clock gate now opens while a request waits at the pins as well as when the
requester is ready, so in phase 1 it holds the request that waited in phase 0. Its content matters
otherwise only in the cycle after a take, which the extra loads never reach.

Three versions were built. The first kept a register copy of each pipe's key, as the bucket compare
does: 232 more registers, and the floorplan script stopped, since the learn path then needed
34.30 um of spine against the 31.752 um that the held die leaves. The second compared the pins with
B in phase 0 and registered only the result (commit 90703df, run top-43). It fitted at a planning
density of 0.71 and passed the sign-off, but flat timing put the partitions' spine outputs 19 to
63 ps over their 350 ps budget ("Nunivak-FDB port budgets"): the 58-bit compare (XNOR2, AO221, three
OR5, about 320 ps at SS) hung on the pins, where the partition's constraints leave the top one
register hop. The third (commit 7c22fa1, run top-44) is the release's. The check stage already
compares the input register's key with B for its own drop, so synthesis shares the compare.

.. list-table::
   :header-rows: 1

   * - top RTL, synthesized
     - cells
     - area (um2)
     - registers
     - learn path estimate (um2)
     - spine need at 0.70 (um)
   * - release 2.3 (2.4's silicon)
     - 11,831
     - 1,781.6
     - 2,994
     - 1,202.2
     - 31.18
   * - key copy at the pins
     - 12,351
     - 1,894.8
     - 3,226
     -
     - 34.30
   * - compare of the pins, result registered (top-43)
     - 12,127
     - 1,830.0
     - 2,998
     - 1,235.7
     - 32.05
   * - compare of the input register (top-44, release)
     - 11,815
     - 1,782.4
     - 2,994
     -
     - fits (floorplan check passed)

The need is the floorplan script's estimate (the learn path's register share of the synthesized
area over the area beside the spine pins at the planning density). The planning density stays at
0.70; commit f33d132 had raised it to 0.71 for top-43, and 7c22fa1 set it back. Both give the same
DEF, since the density feeds only the check.

Test
----

The case that failed alone under ``make sim-findings`` (``queue_pins_case``) now runs at the end of
the queue guard, in the ``learning`` run that both levels' sign-off runs, and it also checks
``DUPLICATE_COUNT``. Pipe 3 is granted last; pipes 0, 1 and 2 raise learns in one cycle, and pipe 2
looks up pipe 0's key with port 504 one cycle later, so that learn waits at pipe 2's pins while pipe
0's insert (port 501) lands.

- Before the mend (clone of 636ca8e with the bench change alone, ``make sim TB_RUNS=learning``):
  ``FAIL learning``::

    ERROR cycle 40356: queue: learn at the pins as an insert of its key lands: pipe 0 reads dest 504 for 2dd:76db01131c5a, expected dest 501
    ERROR cycle 40440: queue: learn at the pins as an insert of its key lands: register 0020 reads 000001c6, expected 000001c5 under mask ffffffff
    ERROR cycle 40527: queue: learn at the pins as an insert of its key lands: register 0022 reads 00000010, expected 00000011 under mask ffffffff

  (pipes 1 to 3 read the same as pipe 0.) The run stops its guards at the first error, so the stale
  guard did not run.
- After the mend, in its second version (commit 90703df) and its third (7c22fa1): ``PASS
  learning``, and ``make sim`` passes its sixteen runs at 0.800 and 0.888 ns.

``make sim-findings`` is gone, since no finding stands.

Layout
------

The top is synthesized from the patched copy of ``rtl/`` and laid out again (commit f33d132), rather
than patched with spare cells, so that make builds it from its RTL with no hand-drawn patch to prove.
Whether the third version would fit the spares was not examined. Release 2.3's metal-only stage and its
proof and wire checks left the build: their rules are in ``flow/metal_top.mk``, which no makefile
includes, and they run at commit 4e97336. The sign-off's frozen check goes with them.

Run top-43 (``make final-top`` on this machine, THREADS=4), with the partition rebuilt as table-77
(DEF sha256 9d7e77a3..., equal to release 2.3's), gave under the release bars ``SIGNOFF PASS`` for
the partition and, at the top, every check but the record, whose figures had moved. Its flat
timing met, but the spine outputs were over budget (Cause and fix), so it was superseded.

Run top-44 (commit 7c22fa1) laid the third version out. ``make signoff-table`` and
``signoff-top`` with ``SIGNOFF_FLAGS=--release``:

::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 1157 s
            note: survivor 10 (all): ../../var/cache/nunivak/build/eco/rtl/fdb_spine_intake.sv:74: '(phase == 3'd1) && history_b.valid' stuck at 1 in '(phase == 3'd1) && history_b.valid && history_b.inserts', in the logic of u_spine.u_intake.landing_insert
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 2397.8, recorded as 2462 (within 49.2)
            fail synth_cells: 11815, recorded as 12127 (within 243)
            fail wire_length_um: 1.6508e+05, recorded as 1.7695e+05 (within 3.54e+03)

Every other check passed at the top. Its figures were recorded (``signoff run
signoff/fdb_top.toml --record --only design,size,placement,slack,routing,power``, commit b7c8653),
and survivor 10, a new mutant of the mend, got a bench case (commit 37bc638): a learn that reaches
its pins after an insert of its key placed nothing, because all four buckets were full, must be
written again. The learning run fails on a copy with the mutant, on that case alone, and passed on
it before.

The release run (clean checkout of 37bc638, empty build folder, ``make signoff
SIGNOFF_FLAGS=--release``, 42 minutes beside the seed draws below; runs table-78 and top-45) rebuilt
top-44's DEF (sha256 1efe8ff5...) and the partition's (9d7e77a3...)::

    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
            note: survivor 24 (all): ../../var/cache/nunivak/rel25build/eco/rtl/fdb_table_queue.sv:499: ...
            note: survivor 101 (control): ../../var/cache/nunivak/rel25build/eco/rtl/fdb_spine_grant.sv:193: ...
            note: survivor 102 (control): ../../var/cache/nunivak/rel25build/eco/rtl/fdb_table_queue.sv:484: ...
            note: survivor 110 (control): ../../var/cache/nunivak/rel25build/eco/rtl/fdb_table_decide.sv:134: ...

The top's draw caught 29 of 30 and 17 of 20 (96.7% / 85%), with release 2.4's survivors and their
answers (record fdb_top 13); the partition's 28 of 30 and 17 of 20. The twelve bench runs took
38.9 s (partition) and 32.0 s (top) in that run, and on the quiet machine afterwards (``--only
lock,design,bench``) 40.07 s with ``-j 8`` and 37.80 s with ``-j 4`` for the partition and 30.05 s
for the top, so the partition's stay at the bench's 40 s. ``make handoff`` (23 files),
``make handoff-bad`` and ``make flag-mistakes`` (all nine copies fail) passed on the same checkout. The project's own checks passed (fourstate,
scan-shift, slvt-top 3.9% of 97,391 function cells, flat-timing, spares 11.81 and 17.58 um).

.. list-table::
   :header-rows: 1

   * - top figure
     - release 2.4 (top-42)
     - top-43
     - release 2.5 (top-44)
   * - setup SS, hold FF (sign-off, ps)
     - +35.6, +7.2
     - +59.2, +6.5
     - +57.4, +7.9
   * - flat setup, hold (ps)
     - +25.4, +7.3
     - +25.4, +6.4
     - +25.4, +8.6
   * - spine outputs outside, worst copy (ps, budget 350)
     - 267.8 (2.2's flat record)
     - 413.0
     - 325.5
   * - synthesized cells, standard-cell area (um2)
     - 11,831, 2,398.4
     - 12,127, 2,462.0
     - 11,815, 2,397.8
   * - wire length (um)
     - 156,113
     - 176,951
     - 165,082
   * - static drop
     - 1.54%
     - 1.38%
     - 1.50%
   * - power (mW)
     - 198.5
     - 198.3
     - 198.7
   * - mutants all / control, sign-off's draw
     - 96.7% / 85%
     - 96.7% / 85%
     - 93.3% / 90% (survivor 10 before its case)

Draws with other seeds
----------------------

The top's draws with ``--seed 2`` to ``6`` ran on 37bc638 (``signoff run signoff/fdb_top.toml -j 3
--only mutants --seed N``, two at a time beside the release run; clone ``seeds25``). They caught 27,
25, 29, 26 and 27 of 30 (pooled 134 of 150, 89.3%) and 15, 15, 17, 19 and 18 of 20 (pooled 84 of
100), the same pooled figures as release 2.4's bench on the 2.3 RTL; seed 3 alone stays under the
85% bar (25 of 30). The survivors, by module:

- ``fdb_table_queue`` occupancy update and stored counts (saturation arms, remove from 0, the
  changed-index and changed-table compares, entering counts): seeds 2 (2, 24, 96, 98, 101, 102,
  108), 3 (1, 91, 93, 100, 103), 4 (98, 99), 5 (24, 26, 105), 6 (24, 108, 109);
- ``fdb_table_queue`` reserved places' order and the slot-ahead compare: seeds 3 (27), 5 (27);
- ``fdb_spine_check`` in-flight correction (saturation, A's charge in the check stage): seeds 3 (2),
  4 (6, 91);
- ``fdb_spine_grant`` learn flag and charge of the pick: seed 3 (0, 26);
- management: the reset synchronizer's first stage (seed 2, 16), ``cut_off`` (seed 6, 12), the
  INJECT write condition (seed 3, 92);
- a counter's clock-gate enable under reset (seed 5, 12) and the command engine's start while busy
  (seed 6, 15).

These are the classes that record fdb_top 13 answers (argued, left free by the interface, or
reachable and not tested); none lies in the spine's new logic. They were not matched one by one to
that record's numbered answers. The partition's seed draws were not rerun: its RTL is release 2.3's,
and its pooled figures (139 of 150, 90 of 100) are release 2.4's.

Not done
--------

- The wire length of the release's top is 5.7% over the 2.3 top's (165,082 against 156,113 um), and
  the reset inputs' outside delay rose from 110.7 to 191.5 ps of 200 at ``u_pipe0``, behind a weak
  inverter after the spine's reset register; neither cause was examined further.
- That the input register holds the pins of phase 0 in phase 1 was argued, not proved: its clock
  gate opens whenever a request is at the pins, and its content matters otherwise only in the cycle
  after a take, when the extra load cannot be taken (``lrn_ready`` is low then). All sixteen runs and
  both levels' sign-off benches pass on it.
- A learn that first reaches the pins in phase 1 and is taken at once meets only A in the input
  stage, as a DELETE_BUCKET does; that the partition's frame record covers B's landing for it rests
  on the same argument as release 2.1's DELETE_BUCKET flag and was not measured apart.
- The input registers now also clock while a request waits at the pins; the power figures include
  it, and it was not measured apart.
- A move held at the pins while an insert of its own port lands is granted and rewrites the same
  port, as "Nunivak-FDB interface", Learning, says; it is not part of this change.
