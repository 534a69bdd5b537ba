Learn protocol models
=====================

Three Murphi models check the learn protocol of Nunivak-FDB before its RTL is
trusted: a message model of the pipes, the spine and the control port, and a
pipeline model of one partition's maintenance read-modify-write and the
spine's input, check and broadcast stages, cycle by cycle. ``make model``
translates each with rumur (Debian package ``rumur``), compiles the verifier
with ``gcc -O2 -mcx16``, runs it on four threads with a limit of 300 s, and
fails on any error or on a run that does not finish. Scratch files and the
full traces go to ``build/model``.

Both models are taken at the smallest size at which requests collide: two
keys that share every bucket, two sub-tables of one bucket each, and one
entry a bucket. With two entries a bucket, two keys never fill a bucket, so
the full-bucket fallback, the least-loaded pick and the full-table drop
would never be exercised.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 1,870,999
     - 13,251,585
     - 54 s
     - no error
   * - pipeline
     - 867,201
     - 7,019,196
     - 61 s
     - no error
   * - recovery (release 2.1)
     - 4,098,679
     - 14,169,004
     - 61 s
     - no error

These figures are for the models with the repairs listed under Findings
and the release 1.1 occupancy rule. Before the injected write was added
the pipeline model took 738,655 states (47 s on the same machine). The
message model is unchanged. With a repair switched off (the constants at
the top of each model), or with fewer reserved places, the models fail as
below.

.. list-table::
   :header-rows: 1

   * - change
     - model
     - property that fails
     - states to the trace
   * - ``RECHECK_AT_END`` false
     - messages
     - acknowledged static entry kept
     - 13,038
   * - ``RECHECK_AT_END`` false
     - pipeline
     - acknowledged static entry kept
     - 49,265
   * - ``HOLD_INSERTS`` false
     - messages
     - copies equal once quiet
     - 1,082,745
   * - ``SPINE_FULL_DROP`` true
     - pipeline
     - learn dropped as full beside a free place
     - 4,298
   * - ``RECOVERY_PLACES`` 2
     - messages
     - recovery delete found no reserved place
     - 4,851
   * - ``RECOVERY_PLACES`` 2
     - pipeline
     - recovery delete found no reserved place
     - 37,776
   * - ``INJECT_COUNTS_FULL`` false
     - pipeline
     - bucket known unreadable in the partition not counted full
     - 296,891

Two switches change nothing at this size. ``DELETE_FOLLOWING`` false
passes the message model (1,509,943 states), because here every key shares
the unreadable bucket, so the write behind a failed insert fails in the
same pipe as well. ``HOLD_INSERTS`` false passes the pipeline model, which
has one requesting pipe, and that pipe's recovery deletes leave ahead of
its learns.

``INJECT_COUNTS_FULL`` false gives release 1.0's partition, which counts
an injected write by its entries. The failing run is repeated by setting
the constant to false in ``model/fdb_pipeline.m`` and running ``make
model-pipeline``. The trace (4 s) begins as follows:

.. code-block:: text

   bucket known unreadable in the partition not counted full

   Startstate "reset" fired.
   Rule "clock", use: true, k: key_t_1, d: port_t_1 fired.
   lookup[0].kind:K_LEARN
   lookup[0].key:key_t_1
   ...
   Rule "control delete", k: key_t_1, inject: true fired.

A learn of key 1 lands in sub-table 0. The control delete of key 1, with
the error armed, lands in the next frame and leaves bucket 0 empty and
unreadable in copy 0. A lookup of key 0 read that bucket in the phase
before, so its request is in the lookup pipeline when the write lands, and
the 1.0 partition sets its count of bucket 0 to 0. The spine grants it in
the next frame with both buckets at 0 and prefers bucket 0, in the same
cycle in which the scrub raises the DELETE_BUCKET. With the two new checks
removed, the 1.0 variant passes (866,389 states), so at this size the rule
shows only in the occupancy check (see Findings).

Message model
-------------

The message model has two pipes, the spine, the control port and one
uncorrectable event, planted at any time in any bucket of pipe 1. Its
messages are learn requests (learn, move, DELETE_KEY, DELETE_BUCKET), write
broadcasts, applied and not-applied status, and control commands with their
acknowledge and replay. A status that no command waits for, or a second
status for one write, is an error.

A write lands in both pipes in one step, as in the block, and up to two
granted writes may be on their way, which is the depth of the spine's
broadcast register and the partition's frame record. The spine may take and
grant waiting requests in any order, so round-robin is one of the orders
checked.

Properties:

- no key is held twice among the readable buckets of a copy;
- once nothing is waiting, in flight or unreadable, the two copies are
  equal bucket for bucket (placement included, not only the set of keys);
- a static entry whose insert was acknowledged as done stays static with
  its destination in every copy, unless a planted error hit its bucket
  after the insert;
- from every state the control port can still get its acknowledge
  (liveness), and no state is stuck.

The injected control write is not added here. The planted error may
strike at any step, so it already strikes right after a control write
lands in pipe 1, which is the state an injected write leaves, and this
model's spine has no occupancy correction to which the release 1.1 rule
could apply.

Left out: lookups in pipe 1 (its errors are found by scrub and by its
maintenance reads, and its own learns are not generated), destination
lookups, the queue's order (requests leave in any order), the partition
queue as a separate place (it is merged with the spine's input register),
the full-table case of a control insert, resets and the management
crossing.

Pipeline model
--------------

The pipeline model steps the 8-cycle frame one cycle at a time. Copy 0 is
the pipe with lookups and errors. Copy 1 takes the same writes with no
lookups and no errors and stands for the other three pipes. The model holds
the lookup pipeline from the read to the request register (three cycles),
one learn place, the reserved recovery places, the spine's input and check
registers for the pipe and for the control port, the broadcast register,
the partition's received broadcast, the maintenance write at phase 5 and
the status one cycle later.

Lookups read at phase 4 (the last read before the write) and phase 7 (the
last read whose request still makes the next grant), one at a time, at most
three in a run, with two control commands and one uncorrectable word.
Control commands arrive at phase 0 and decayed words at phases 0, 5 and 6,
which covers each window between a read and the write. Each of these
limits was needed to finish within five minutes. Without them the model
runs past 13 M states.

The uncorrectable word is either a decay (a planted error with no write)
or a control command's write with ``INJECT`` armed. A control insert or
delete may take the error when it arrives. Its first grant carries the
error to copy 0, and if that write stores a word, the bucket is unreadable
from its landing on. A replay carries no error, and a write of nothing
plants nothing.

It checks the same properties as the message model, and that no learn is
dropped as full beside a free place. At every grant of a learn it checks
its corrected occupancy bucket by bucket:

- a readable bucket counts at least its entries;
- a bucket that the partition knew to be unreadable while it held the
  request (read as unreadable, or made so by an injected write that landed
  in the meantime) counts full while it is still unreadable;
- a bucket that an injected write made unreadable after the spine took
  the request counts at least its entries, as the same write without the
  error would;
- a decayed bucket is not checked, because no one counts it until a read
  finds it.

The second check fails with release 1.0's partition rule (see Results).
The third was seen to fail once, with the spine's charge skipped for an
injected grant (4,677 states).

The design review's cases are covered as follows:

- R1, a move of a key whose buckets are full, goes to its own sub-table and
  is never dropped as full.
- R2, a learn's preferred bucket filled between its read and its write,
  falls back to the least-loaded bucket, and the occupancy check holds.
- R3, learn, control delete and relearn, is not dropped, because a learn is
  dropped only against an insert of its key that lands after its read.
- R4, long waits in the queue and the spine, never leave an occupancy
  below the table's.
- R5 and R7 are the convergence and kept-static properties with the error
  in each bucket and each phase.
- S1, a second DELETE_BUCKET read just before the first clear, is
  discarded, or the control command is replayed (F1, F2).
- S2 is the insert rule of the maintenance write, with F1 and F3 below.
- S3 is the learn place that drops learns and moves, the reserved places
  that must never overflow, and the control hold.

Left out: lookups at phases 1 to 3 and 6 (they behave as phase 4 or 7 with
respect to the write and the grant), more than one lookup in flight, the
other three requesters' round-robin, the partition's four learn places,
the exact cycle of the spine's history registers, a decayed and an
injected word in one run, and the single-bit ``INJECT`` kind, which the
read corrects.

Decisions taken in the models
-----------------------------

- A bucket is unreadable from the planted error until a DELETE_BUCKET
  clears it, and an unreadable bucket counts as full and matches nothing.
- The spine's preferred sub-table in the message model is the least-loaded
  bucket of the requesting pipe's copy at the grant, since the pipeline
  model checks the correction itself.
- The status of a control write is evaluated when the write lands, before
  any later write lands, as the spine does at f+10.
- An insert that does not find its key beside an unreadable bucket writes
  the preferred bucket if it is readable and has room, raises DELETE_KEY
  and DELETE_BUCKET and reports not applied (S2).
- A DELETE_KEY that does not find its key beside an unreadable bucket
  writes nothing and reports not applied, as the partition notes give it.
- The partition discards a queued DELETE_BUCKET, and one still in its
  lookup pipeline, when a clear of the same bucket lands (S1).
- A learn place that is full drops the new learn or move, and recovery
  deletes use reserved places, three of them (S3).
- The spine holds control commands while a recovery delete waits in the
  partition or in the spine's own registers (S3), judged on the
  state before the grant edge.
- The partition corrects the occupancy of a waiting request at each write
  that lands in copy 0 after its read, in the bucket that the write wrote
  only, to that bucket's entries. A bucket that an injected write made
  unreadable counts full (2 in the block), which is the release 1.1 rule,
  and a decayed bucket is left at its count. The spine adds every grant
  that has not landed when the request enters its input register, and
  every grant while it waits, by its charge and without the error. This is
  equivalent in intent to the spine notes' two history registers, whose
  cycle boundaries are not modelled.
- There is one uncorrectable word per run, decayed or injected, so the two
  kinds never meet in one run. Several bad buckets at once are not
  modelled (see Also noted).
- A learn is charged +1 on its preferred bucket, a control insert +1 on all
  four, and moves and deletes nothing, as in the spine notes.
- The partition offers recovery deletes ahead of learns, and a requester
  holds one request in the spine at a time.
- A static entry hit by a planted error after its insert is excused from
  the kept-static property, because the loss is the error's.

Findings
--------

The fixes of S1 to S3 alone do not keep an acknowledged static entry
or make the copies converge. The models pass with the five repairs below,
which the partition and spine notes should take up.

F1. A command is acknowledged while a recovery delete of its key waits
   (high). The fix of S2 makes pipe 1 write a learn's key
   beside an unreadable bucket and raise DELETE_KEY for it. A control
   insert of the same key granted in the next frame then finds the key in
   every pipe, all pipes report applied, and the command ends as done. The
   DELETE_KEY lands after it and removes the static entry. The spine notes
   end a command as done whenever all four report applied. Repair: a
   command ends as done only when, at its status cycle, no recovery delete
   of its key or of any bucket waits in a partition or in the spine or is
   on its way. Otherwise it is replayed (``RECHECK_AT_END``). Test case
   ``model_static_after_learn_recovery``.

F2. A repeated DELETE_BUCKET reached the spine before the first clear
   landed (high). In the message model a lookup of pipe 1 read the bad
   bucket after the control insert was granted but before the first clear
   landed, and the spine took the second request. Both measures of S1
   missed it there: the partition no longer held the request, and
   it was raised after the grant. In the block the same read raises its
   request at most three cycles after the clear lands, while the partition
   notes' frame record still holds the clear, so the partition discards it.
   The repair for F1 also replays the command in this case. Test case
   ``model_repeated_bucket_delete``.

F3. Copies place a key differently after a failed insert (high). A pipe
   that cannot apply an insert writes nothing (or, by S2, writes where
   the others did not), so one bucket differs in occupancy between copies
   until the recovery DELETE_KEY lands. A learn granted in that window
   takes the preferred bucket in one copy and falls back in the other. No
   recovery delete repairs this, and later learns into those buckets drop
   or place differently, so lookups differ for good. Repair: the spine
   holds learns and moves too while a recovery delete waits anywhere
   (``HOLD_INSERTS``), and a pipe that failed an insert raises DELETE_KEY
   for the key of the write that follows it when that write placed a new
   entry (``DELETE_FOLLOWING``), because that write was granted before the
   failure was known. The second part is argued at full size, where the
   following write's buckets need not include the unreadable one. At the
   model's size it cannot be shown (see Results), and the model checks only
   that it does no harm. Test case
   ``model_copies_diverge_after_failed_insert``.

F4. A held learn blocks its own pipe's recovery deletes (high, found in
   the repair for F3 by both models). A requester holds one request in the
   spine, so a learn held during recovery keeps the recovery delete of its
   own pipe out, and nothing is granted again. Repair: a held learn or move
   is dropped while its own partition has a recovery delete waiting. It
   comes back at the key's next source lookup. Test case
   ``model_held_learn_blocks_recovery``.

F5. Deleting every key behind a failed insert removes static entries
   (medium, found in a first repair for F3). A stale learn of an
   acknowledged static key, granted behind a failed insert, finds the key
   and leaves it, yet a DELETE_KEY raised for it removed the static entry.
   Repair: only a write that placed a new entry is deleted this way. Test
   case ``model_stale_learn_behind_failed_insert``.

F6. The spine drops a learn as full beside free places (medium). A
   control insert in flight is charged to all four of its buckets, so a
   learn whose buckets each hold one entry shows all four full and is
   dropped and counted in ``FULL_COUNT``, although the control insert fills
   one place only. This breaks the interface rule that a key is dropped
   only when all four buckets are full. Repair: the spine never drops a
   learn as full. It sends the write, and the partition, which reads the
   buckets, drops it and reports it (``SPINE_FULL_DROP`` off). Test case
   ``model_full_drop_after_control_insert``.

Also noted:

- Under S2 a key can sit in its target and, unseen, in the unreadable
  bucket until the DELETE_BUCKET lands, so "no key twice" holds only over
  readable buckets.
- With one error, the reserved recovery places hold up to three requests
  (DELETE_BUCKET, DELETE_KEY of the failed insert, DELETE_KEY of the write
  behind it), and two places overflow. The partition notes give four places and drop a recovery delete
  when all four are full, which breaks the rule that recovery deletes are
  never dropped. It cannot happen with one bad bucket at a time, and the
  count of places needed for several bad buckets at once is not modelled.
- The release 1.1 rule changes which bucket a learn is written to, not
  whether recovery follows. A learn whose buckets include the unreadable
  one does not find its key beside it, so the pipe with the bad word
  reports it not applied and raises DELETE_KEY and DELETE_BUCKET whichever
  bucket the learn prefers, as the partition's decision stage does for an
  insert with an unreadable bucket. This holds whether the partition or
  the spine held the request when the injected write landed. The
  "Nunivak-FDB interface" (Errors and recovery, and the new row of Order
  between requests) gives the recovery for the second case only.

Differences from the partition and spine notes
----------------------------------------------

- The spine notes end a command on the four ``sts_applied`` alone (F1),
  hold only control commands during recovery (F3, F4), and drop a learn
  whose corrected occupancy is full (F6).
- The partition notes discard a repeated DELETE_BUCKET while the frame
  record holds the clear, from f+2 to f+10. The pipeline model discards at
  the landing, which covers the same reads, and does not model a request
  that enters the queue before f+2.
- The spine notes correct occupancy with two history registers and a phase
  test. The model uses its own accounting and so checks the rule, not
  those registers.

Recovery model (release 2.1)
----------------------------

``model/fdb_recovery.m`` checks that one bad bucket is cleared by one
broadcast DELETE_BUCKET ("Nunivak-FDB interface", Errors and recovery). It
runs cycle by cycle like the pipeline model, with two pipes and their copies
and two buckets of the same index in sub-tables 0 and 1. The first bucket is
bad in pipe 0, the second in pipe 0 or pipe 1 (a start-state choice), and a
new double-bit error may strike either bucket again at any cycle after its
clear has landed.

What it holds:

- every SRAM edge of the frame: lookups in SRAM phases 1 to 4, 6 and 7, the
  maintenance slot, the scrub in a frame with no broadcast, and the
  maintenance read of a learn or DELETE_KEY, with three cycles from read
  to queue;
- the partition's reserved places, one normal place, the merge with places
  but not with the pins, the frame-record discard from f+2 to f+9, the
  ``lrn_`` output register that stays valid in the cycle after a take, and
  ``sts_recovery``;
- the spine's registered ``lrn_ready``, input and check entries, the
  round-robin grant in phase 7, A and B with kind and sub-table, the merge
  in phase 0, the recovery hold and the drop of a pipe's held learn;
- the 2.1 rule: the input-stage discard against A, or B in phases 0 and 1,
  and each pipe's record of a DELETE_BUCKET that lands while its request
  waits at the pins.

A ghost bit on every request marks that an identical DELETE_BUCKET landed
after its read or was already on its way. The properties are that no
marked DELETE_BUCKET is broadcast, that no unmarked one (a new error after
the landing) is discarded anywhere, that the places never overflow and that
a pipe holds one request in the spine. Covers, which fail the run when they
are never reached, include a second read after the first raise in each SRAM
phase, by the scrub and while the first delete is in flight, a request held
at the pins through the landing (review G1), a DELETE_BUCKET of the other
sub-table taken while the first is in flight (review G2), a discard by each
of A, B and the pin record, and a new error broadcast after the landing.

It leaves out control commands and ``INJECT`` (held in the window), learns
beyond one, moves, occupancy, the counters, full-place drops, resets, pipes
2 and 3 and the management clock; the other two models cover commands and
occupancy. Reads are free choices, which over-approximates the scrub's walk
and the hashes. A liveness property took 420 s and was left out; the cover
of a new error broadcast after the landing stands in for it.

``make model-bad`` builds five variants, each by setting constants in a copy
of the model, and passes only if each stops on its named error:

.. list-table::
   :header-rows: 1

   * - variant
     - constants
     - error found
     - case
   * - release 2.0's rule
     - ``RELEASE_21`` false
     - DELETE_BUCKET broadcast after an identical one landed
     - tests/cases/model_second_bucket_delete_after_grant.txt (the
       ``plants`` case)
   * - no record at the pins
     - ``PIN_RECORD`` false
     - the same
     - tests/cases/model_bucket_delete_held_at_pins.txt (G1)
   * - history without kind and sub-table
     - ``HISTORY_KIND`` false, ``ZERO_KEY`` false
     - DELETE_BUCKET of a new error discarded
     - tests/cases/model_bucket_delete_other_subtable.txt (G2)
   * - the same, with the all-zero key
     - ``HISTORY_KIND`` false
     - the same
     - (G2)
   * - record taken in the cycle after a take
     - ``RECORD_AFTER_TAKE`` true
     - the same
     - tests/cases/model_bucket_delete_record_after_take.txt

The last variant decided a point that the rule left open. In the cycle after
a take the pins still show the request taken, with ``lrn_valid`` high, so a
request counts as waiting only from the cycle after that. The first 2.1 RTL
counted that cycle, and the spine was changed to match the model.
