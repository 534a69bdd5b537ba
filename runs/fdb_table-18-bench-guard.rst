Partition 18: the partition's mutant draws on the release 2.4 bench
===================================================================

The partition's sign-off mutates ``fdb_table`` as the top's bench holds it, in ``dut.u_pipe0``, so
its draws fall in pipe 0 alone. The bench, the runs and what changed are in record fdb_top 13; this
record gives the partition's draws and the answer to each survivor. The RTL, the layout and the
views are release 2.3's.

Each draw is one ``signoff run signoff/fdb_table.toml -j 4 --only mutants [--seed N]`` with its own
``--out``, before (26a0cde, clone ``pre24``, runs ``mut_pre_*``) and after (4e97336, clone ``post24``, runs
``mut_fin_*``; the sign-off's own draw from the release run, table-76). "Net" counts the caught mutants out of those not argued or proved.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all (net)
     - before, control (net)
     - after, all (net)
     - after, control (net)
   * - sign-off draw
     - 28 of 30 (28 of 29)
     - 17 of 20 (17 of 18)
     - 28 of 30 (28 of 29)
     - 17 of 20 (17 of 18)
   * - seed 2
     - 27 of 30 (27 of 30)
     - 17 of 20 (17 of 20)
     - 29 of 30 (29 of 30)
     - 19 of 20 (19 of 20)
   * - seed 3
     - 28 of 30 (28 of 30)
     - 16 of 20 (16 of 20)
     - 30 of 30 (30 of 30)
     - 19 of 20 (19 of 20)
   * - seed 4
     - 26 of 30 (26 of 30)
     - 18 of 20 (18 of 19)
     - 26 of 30 (26 of 30)
     - 18 of 20 (18 of 19)
   * - seed 5
     - 22 of 30 (22 of 30)
     - 14 of 20 (14 of 20)
     - 27 of 30 (27 of 30)
     - 18 of 20 (18 of 20)
   * - seed 6
     - 26 of 30 (26 of 30)
     - 15 of 20 (15 of 20)
     - 27 of 30 (27 of 30)
     - 16 of 20 (16 of 20)

Pooled over seeds 2 to 6, as the tool counts: 129 of 150 (86.0%) over all modules and 80 of 100 (80%) in
control logic before; 139 of 150 (92.7%) and 90 of 100 (90%) after, against 85% and 70%. The
sign-off's own draw stays at 28 of 30 (93.3%) and 17 of 20 (85%), above its bars of 26 and 14. Line
coverage in the release run is 99.8% (457 of 458 lines) and branch coverage 99.4%, as in release
2.3.

Survivors and answers
---------------------

Release 2.3's own draw (seed 1) holds the survivors that earlier releases answered: 27 (merge pair
0's write-data register held out of the table clear) stays (b): the register is cleared by the
reset that starts every clear, and nothing loads it before the clear ends, so only a scan shift
tells the two apart. 93 (a remove from 0 giving 2) and 98 (an add giving 3) stay (b) as in release
2.3. 23 and 99 (the bad-write arm) were argued invisible at the ports in release 2.3; the decide
guard now shows that arm at the ports (a learner placed in the corrupted bucket leaves the copies
with the control key, a frame before its own key delete), so the argument is withdrawn and each is
listed by its verdict in the release run's draw (table above).

The other draws, by class:

- Learn queue's stale, duplicate and recovery checks: caught now are seed 2's 22, seed 3's 14, 29,
  101 and 107, seed 5's 12, 13, 24, 27, 29 and 98, and seed 6's 15 and 97 (stale guard, and the
  occupancy guard's repeated learn for seed 3's 14 and seed 6's 97).
- Slot-ahead compares: seed 2's 97 is caught (queue guard). Surviving: seed 3's 108 and seed 6's 90
  (one place's key or port compare), seed 5's 95 and 103 (reserved places 2 and 3's key compare):
  reachable, not tested. The last two need a live DELETE_KEY in reserved place 2 or 3 when a second
  DELETE_KEY of another key arrives, which needs places 0 and 1 full and a write in flight that
  places a new key in the failing pipe; the case was not built. Open.
- Reserved places' order and stale flags: seed 4's 22 (``reserve_older`` bit inverted), seed 5's 30
  (``reserve_stale`` stuck at 0), seed 6's 27 (``key_delete_same`` inverted): the stale guard catches
  the same changes on the places its bursts fill; the drawn copies are not reached. Open.
- Recovery flag: seed 6's 98 (``lrn_op[1]`` lost from the recovery output): not answered. A case needs
  a learn of pipe 0 to reach the spine's check stage after its DELETE_BUCKET has left the reserved
  place and while that delete waits at the pins. Open.
- Stored index of place 3: seed 2's 26 (``index_stored[19]``, sub-table 2's index of a learn sent
  from place 3): the partition hashes the key itself, so it changes only the spine's charge and
  choice, which show later through which learn finds four full buckets. Reachable, not tested. Open.
- Write decision: seed 2's 28, seed 3's 93 and seed 5's 102 and 105 are caught (decide guard); seed
  2's 99 (the ``INJECT`` destination term of the bad-write update) is caught (decide guard).
- Occupancy counts: seed 5's 96 is caught (occupancy guard). Surviving: seed 4's 104 (the bad arm
  gives 3 instead of 2): (b), since a count of 3 is full to the spine as 2 is, and an unreadable
  bucket takes no further write in that pipe before its DELETE_BUCKET clears it. Seed 2's 94 and
  seed 5's 25 (the bad-write arm's condition at entry and at the ``lrn_`` register), seed 6's 103
  (the bad term lost on the pop path): the bad-write arm is visible at the ports, and the decide
  guard's trials reach it at the pop and in the flood, not at these sites. Open. Seed 4's 0, 26 and
  91, seed 5's 21, seed 6's 17, 20 and 101 (a wrong compare, add, remove or clear at one site and
  sub-table that the occupancy guard's cases do not reach): reachable, not tested. Open.
- Clock gate of place 3's count: seed 4's 9 (its clock inverted): the queue guard catches the data
  gates' inversion through a full queue; the count's gate of place 3 is not reached. Open.
