Top 13: a bench that guards release 2.3 (release 2.4)
=====================================================

Release 2.4 changes the bench alone ("Nunivak-FDB plan", A stronger bench on the 2.3 design). The RTL
(``rtl/`` and ``eco/rtl.patch``), both SDCs, every flow script, both layouts, the limits, the hand-off
views and ``ID`` 0x4644_4202 are release 2.3's. The sign-off's mutant check was run at the top on its
own draw and with ``--seed 2`` to ``--seed 6`` before any bench change and again on the release's
bench; this record gives the draws, every survivor with its answer, and what the bench gained. The
partition's draws are in record fdb_table 18.

Draws
-----

Each draw is one ``signoff run signoff/fdb_top.toml -j 4 --only mutants [--seed N]`` with its own
``--out``. "Before" is commit 26a0cde (release 2.3's bench, clone ``pre24``, runs ``mut_pre_*``);
"after" is 4e97336 (the release's bench): seeds 2 to 6 from clone ``post24`` (runs ``mut_fin_*``), the
sign-off's own draw from the release run (top-42). A first set of after-draws on a728239, whose
bench lacks only the decide guard's retry, gave the same survivors (runs ``mut_post_*``). The draw depends on the RTL alone, so the same number is the same mutant before and after.
"Net" counts the caught mutants out of those not argued or proved (answers b and c below); the tool
counts every survivor as missed.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all (net)
     - before, control (net)
     - after, all (net)
     - after, control (net)
   * - sign-off draw
     - 29 of 30 (29 of 29)
     - 17 of 20 (17 of 17)
     - 29 of 30 (29 of 29)
     - 17 of 20 (17 of 17)
   * - seed 2
     - 23 of 30 (23 of 27)
     - 15 of 20 (15 of 16)
     - 27 of 30 (27 of 27)
     - 15 of 20 (15 of 16)
   * - seed 3
     - 21 of 30 (21 of 26)
     - 14 of 20 (14 of 18)
     - 25 of 30 (25 of 26)
     - 15 of 20 (15 of 18)
   * - seed 4
     - 21 of 30 (21 of 29)
     - 16 of 20 (16 of 18)
     - 29 of 30 (29 of 29)
     - 17 of 20 (17 of 18)
   * - seed 5
     - 24 of 30 (24 of 29)
     - 15 of 20 (15 of 20)
     - 26 of 30 (26 of 29)
     - 19 of 20 (19 of 20)
   * - seed 6
     - 24 of 30 (24 of 27)
     - 16 of 20 (16 of 20)
     - 27 of 30 (27 of 27)
     - 18 of 20 (18 of 20)

Pooled over seeds 2 to 6, as the tool counts: 113 of 150 (75.3%) over all modules and 76 of 100 (76%) in
control logic before; 134 of 150 (89.3%) and 84 of 100 (84%) after, against 85% and 70%. The
sign-off's own draw stays at 29 of 30 (96.7%) and 17 of 20 (85%). Line coverage in the release run
rose from 97.9% to 99.0%, branch coverage is 97.8%.

The bench
---------

The new checks run in the existing runs, after each run's own test and its ``+then=`` partner, so
the sign-off keeps its twelve runs and their names (``tb/fdb_tb_guard.svh``):

.. list-table::
   :header-rows: 1

   * - guard
     - run
     - cycles at 0.800 ns
     - what it drives and checks at the ports
   * - occupancy
     - placement
     - 87,950
     - a learn held in each place of its pipe's queue, as it enters, as it pops and at the ``lrn_``
       pins while another pipe's write lands in one of its buckets, every pipe and every sub-table
       the case can use; a wrong count moves the learn, seen in lookups, ``FULL_COUNT`` and
       ``LEARN_DROPPED``
   * - queue
     - learning
     - 22,881
     - moves to two ports, learns overtaken in each place and as they enter, recovery pairs, full
       queues, identical moves from two pipes, two DELETE_KEYs in one pipe
   * - stale
     - learning
     - 31,106
     - learns behind an insert of the same key at 0 to 22 cycles with 0 to 5 requests ahead,
       repeated moves, learns behind a control insert, recovery bursts, DELETE_BUCKETs of one
       sub-table (pipe 0 mainly, for the partition's draws)
   * - spine
     - capacity
     - 19,493
     - control insert into a full set, learns held behind a bucket clear and behind full drops,
       grants charged to learns waiting in the spine, scrub of a bad bucket
   * - resets
     - model_cases
     - 27,097
     - reads, writes and commands cut by a core or management reset at each ``clk_mgmt`` offset,
       accesses raised around the release of ``rst_n``, short core pulses
   * - registers
     - mix
     - 12,595
     - ``COMMAND`` values one bit from 1 and 2, reads with junk write data, ``INJECT`` read-back, an
       insert that needs a repeat and one that fails, all 20 counters cleared by a core reset
   * - decide
     - mix
     - 16,800
     - the write right behind a failed insert, a corrected word beside a delete of an absent key, a
       learn waiting while ``INJECT`` corrupts its empty bucket, lookups cut off by core resets of
       P = 1 and P = 0
   * - tables
     - codes
     - 27,163
     - the command's bucket index through the spine's charge of a control insert against a learn in
       flight, every index bit at 0 and 1 in each sub-table; scrub write-back of single-bit errors
       in buckets with one and two live entries
   * - ecc
     - plants
     - 17,325
     - a single-bit error in every key and destination bit of the full set's words, read by lookups,
       merged by moves and written back by the scrub, every pipe
   * - flag (patch)
     - registers
     - 20,300
     - release 2.3's flag at the ports: a planted lookup report swept across a ``PIPE_COUNT`` read and
       a ``STATUS`` read from the same idle port and ``clk_mgmt`` phase, pipes 0 and 3; both must
       change at the same step

The sign-off's twelve runs, as the sum of their walltimes (four at a time): 28.0 s on a728239's
bench (run ``bench_top`` in clone ``post24``, machine idle), 40.2 s on the release's bench (run
``bench_idle`` in clone ``rel24b``, machine idle) and 47 s in the release run, which ran beside the
draws; release 2.3's release run took 13.5 s. The bench's 40 s is therefore not met with margin, and
this stays open. The ``learning`` run is the longest (9.0 s for 71,144 cycles, against 0.2 s in
2.3): the queue and stale guards take about 5.5 s alone for 54,000 cycles, most of it in the bench's
search for keys whose four buckets no earlier key used, which runs out of fresh buckets; resetting
the key source after a table clear, as the occupancy guard does, was not tried. A first version that
left every guard's process waiting took 51 s, since the simulator evaluates each pending wait in
every time step; only a run's own guards now wait.

Against release 2.3's bench (``tb/`` with ``eco/tb.patch`` applied, at 01377b5 and at a728239), three
lines changed and none of 2.3's checks was removed, loosened, reseeded or reordered: the list of test
names (guards added), the list of include files in ``tb/tb.mk``, and the simulator's build options in
``tb/tb.mk``. Lines were added in ``fdb_tb.sv`` (the include, the guard stage after the ``+then=``
test, the flag's relative check after ``flag_registers``) and ``fdb_tb_tests.svh`` (the include of
the flag file); the eleven ``fdb_tb_guard*.svh`` files are new. ``eco/tb.patch`` was regenerated;
its 2.3 hunks are unchanged apart from their offsets.

Release 2.3's flag
------------------

The relative check found the report in both reads up to the same step at both periods: steps 10 to
17 read ``11111000`` for ``PIPE_COUNT`` and for ``STATUS`` at 0.800 ns and ``11100000`` at 0.888 ns
(report offsets -5 to +2 and -3 to +4 cycles from the read's core cycle, as the pin monitor of
``make sim`` places them). ``make flag-mistakes`` runs the sign-off's bench (``signoff run --only
bench``, one ``--out`` each) on nine copies of the 2.3 RTL with a planted flag mistake
(``tests/cases/flag_mistakes``). Release 2.3's bench passed the copy with the flag set one cycle late
(run ``mistake_late_report`` on 2.3's bench); the new bench fails it in ``registers`` (``PIPE_COUNT
11111000, STATUS 11110000``), and every other copy fails too:

.. list-table:: ``make flag-mistakes`` on the release's bench (runs ``mistake_NAME``)
   :header-rows: 1

   * - copy
     - runs that failed
   * - ``late_report`` (the flag set a cycle late)
     - registers (2.3's bench: passed)
   * - ``clear_over_report``
     - registers
   * - ``write_clearing``
     - registers
   * - ``core_reset_not_clearing``
     - resets
   * - ``management_reset_clearing``
     - resets
   * - ``old_id`` (``ID`` 0x4644_4201)
     - registers, resets, model_cases, mix
   * - ``pipe0_only``
     - registers, resets
   * - ``read_not_clearing``
     - registers, resets, plants
   * - ``report_read_directly``
     - registers, resets

Survivors and answers
---------------------

Answers are (a) a test that makes the mutant change a port, with the guard that catches it; (b) an
argument naming the state the mutant needs and why no input sequence reaches it, argued and not
proved unless a proof is named; (c) a latency or order that "Nunivak-FDB interface" leaves free.
Each mutant was shown failing by a hand copy of the RTL with the change (outside ``rtl/`` and
``eco/``) before the after-draws; the after-draws confirm it where the mutant is drawn again.

Release 2.3's own draw (seed 1) holds the four survivors that earlier releases answered:

- 24 (a reserved place's compare for the next slot stuck at 0, pipe 1): (c). The second
  DELETE_BUCKET is not discarded at entry as release 2.1's record said; it waits in a reserved place
  or at the pins until the first is granted and is then discarded at the spine's input, which
  "Nunivak-FDB interface", Errors and recovery, allows ("wherever it waits"). Only ``sts_recovery``
  at the partition's pins stays up longer. Eight configurations gave the same follower landing (29
  to 54 cycles), ``LEARN_DROPPED`` and ``DELETE_COUNT`` with and without the change.
- 101 (a learn flag of the grant record stuck at 1) and, from seed 3, 0 (every requester's learn
  flag ORed in): (b). The flag feeds only the full-drop count of a write that some pipe neither
  applied nor answered with a recovery; a recovery delete that is not applied always leaves a
  DELETE_BUCKET behind it, so ``sts_recovery`` is high when the spine samples that write's status.
  On the control requester the same change is caught (spine guard, a control insert into a full
  set).
- 102 (place 0's key compare for the next slot inverted, pipe 0): (b). The failing pipe's four
  reserved places are empty when a failed write's DELETE_BUCKET and DELETE_KEY enter, so they take
  places 0 and 1, and the only later DELETE_KEY compares against place 1. Place 1's compare is
  caught (seed 4's 26, queue guard).
- 110 (``found`` added to ``result_move``): equivalent, proved by the equivalence checker in release
  2.1 (doc "Nunivak-FDB releases").

The other draws, by class:

- Occupancy counts (``updated``). Caught now: seed 4's 3 (add arm never taken at the ``lrn_``
  register), seed 5's 90, 104 and 108. Still surviving, with their answers:

  - seed 2's 2, 24, 98, 101, 102 (the pop from places 1 to 3; the netlist's registers place them in
    place 1 or 3): (b). Counts change only in frame cycle 0, and a pop in that cycle needs a take in
    phase 7 with the slot free, which happens only for a request that bypassed an empty queue, so
    only place 0 pops then. Argued from the frame timing and seen on every pop of the development
    runs, not proved.
  - seed 2's 108, seed 3's 1, seed 4's 99 (a remove from 0 or an add at 2): (b). While a request
    waits its counts equal the copy's entries, or 2 for an unreadable bucket; a full bucket takes
    no insert and an empty one has nothing to delete.
  - seed 3's 91 and seed 6's 24 (bit 1 of ``occ - 1`` stuck at 0): (b). The value differs from the
    original only for a count of 3, which no bucket holds.
  - seed 2's 96 and seed 3's 103 (the bad-write arm, pipes 3 and 1): reachable, not tested. The
    decide guard shows this arm at the ports in pipe 0 (a learner placed in the corrupted bucket
    leaves the copies with the control key, a frame before its own key delete); the same case in
    pipes 1 to 3 is not built. Open.
  - seed 3's 93 and 100, seed 4's 98, seed 5's 24, 26 and 105, seed 6's 108 and 109 (a wrong add,
    remove or compare at one site and sub-table that the occupancy guard's cases do not reach: the
    guard covers the add arm in sub-tables 0 to 2 and the remove arm in 1 and 2 at every site):
    reachable, not tested. Open.

- Learn queue outside the counts. Caught: seed 2's 29 and seed 6's 27 (stale and slot-ahead
  compares), seed 3's 21 and 25, seed 4's 13 and 26, seed 6's 16 and 99 (clock gates of the output
  register and of place 2, a place's stored table, a reserved place's key compare, the entering
  stale check). Surviving: seed 3's 27 (``reserve_older`` stuck at 1 in one pair of places, pipe 1)
  and seed 5's 27 (the slot-ahead port compare stuck at 1 in one place, pipe 2). The queue guard
  catches the same change in the places its cases use; the drawn pair and place are not reached.
  Reachable, not tested. Open.
- Spine's correction and choice. Caught: seed 4's 105 and seed 5's 107 (the partition's decision
  on an unreadable preferred bucket and on its room; spine guard). Surviving: seed 3's 2 and 26 and
  seed 4's 6 (the control requester's occupancy, charge and history): (b), since the control port
  issues only INSERT_ANY and DELETE_KEY and its occupancy feeds only the learn branch of the choice;
  the same changes on the pipes' requesters are caught. Seed 4's 91 (no saturation of the
  corrected count, pipe 3, sub-table 2): (b), since a sum of 4 needs a full bucket charged by both
  of the last two grants, which no learn with room and no pair of control inserts (never in
  consecutive frames) gives in sub-tables 0 to 2.
- Command engine and management. Caught: seed 3's 108 and seed 5's 8 (``done`` in the status state,
  the state after a failed repeat), seed 4's 11 (``COMMAND`` decode), seed 6's 104 (the grace count),
  and seed 2's 4 (``done``'s reset value). The resets guard's writer had argued 4 unreachable; the
  registers guard's read raised just before ``rst_n`` rises catches it, so that argument was wrong.
  Surviving: seed 3's 92 (``INJECT`` written by a non-write): (b), the register's clock opens without
  a write only one cycle after a command's first grant, while the captured address is ``COMMAND``;
  seed 6's 12 (``cut_off`` stuck at 0): (b), the request falls only through a management reset, and
  after it the port raises nothing until it has sampled busy and acknowledge low twice; seed 6's 15
  (a command start while busy): (b), a start comes only from the idle state.
- Management reset synchronizer: seed 2's 16 (first stage not reset): (c). It releases the
  management side one ``clk_mgmt`` edge early: the first access after ``rst_mgmt_n`` rises is
  acknowledged at the 6th rising edge instead of the 7th, and a request that finds the core in
  reset is refused at the 6th instead of the 7th. "Nunivak-FDB interface", Resets, now says that
  this latency is not fixed. A user has no need of it, since the port is a handshake.
- Counters: seed 4's 17 (a counter's clock-gate enable without its reset term): caught, registers
  guard (all 20 counters cleared by a core reset). Seed 5's 12 (an enable always on): (b), an
  enable that is on without an increment or a reset loads the register's own value, so only clock
  power changes.
- Command hash index: seed 2's 19, seed 3's 11, seed 6's 22: caught (tables guard). The command's
  index reaches no partition; it is used only in the spine's charge of a control insert, which is
  where the guard looks.
- Scrub write-back mode: seed 2's 26: caught (ecc and tables guards).
- SEC-DED decode and merge: seed 3's 28, seed 4's 1, 7 and 28, seed 5's 2: caught (ecc guard).

A design fault found
--------------------

The queue guard found release 2.3 disagreeing with "Nunivak-FDB interface", Learning. Pipe 3 is
granted last; pipes 0, 1 and 2 raise learns in one cycle, and pipe 2 looks up pipe 0's key with
another port one cycle later. That second learn of pipe 2 waits at its ``lrn_`` pins while pipe 0's
insert lands, and the spine takes it two grants later, when its grant record no longer holds the
insert. It is written: all four copies read the second port (504 for 501) and ``LEARN_COUNT``
counts one write too many. The interface drops a learn when an insert of its key lands between its
lookup and its own turn, and keeps the port of the request served first. The ``lrn_`` register has
no record check for learns (release 2.1 added one for DELETE_BUCKET only). The case stays in the
bench, failing, as ``+test=finding_pins`` (``make sim-findings``); it runs outside the sign-off's
twelve runs and ``make sim``'s sixteen, so that the sign-off and the mutant check can still run. The
design is not changed in release 2.4.

Not done
--------

- The occupancy guard covers the add arm in sub-tables 0 to 2 and the remove arm in sub-tables 1
  and 2; a lost add in sub-table 3, and a lost remove in sub-tables 0 and 3, are reachable and not
  tested.
- The bad-write arm is shown at the ports in pipe 0 only (decide guard); pipes 1 to 3 are not
  tested.
- Gatesim ran the new bench in the release run only (synthesized and final netlists).
