Nunivak-FDB table partition
===========================

The partition ``fdb_table`` holds one pipe's copy of the table: ``SUBTABLES``
sub-tables (4 by default, 3 allowed), each a key SRAM of 256 x 128 and a
destination SRAM of 256 x 32. Lookups and the maintenance read-modify-write
share one pipeline through the SRAMs. Every port output comes straight from a
flip-flop and every input goes straight into one, because the spine edge is
budgeted as a full register-to-register hop across the top. The ports and
their timing are those of the Nunivak-FDB interface note. These notes give
the structure behind them.

Words and codes
---------------

A bucket holds two entries. Entry *e* of the key word sits at bits
59e+58:59e as {valid, FID, MAC}, with the MAC in the low 48 bits. Entry *e*
of the destination word sits at bits 10e+9:10e as {static, destination}.

.. list-table::
   :header-rows: 1

   * - word
     - data
     - check
     - unused
   * - key
     - 117:0
     - 125:118, Hsiao (126,118)
     - 127:126, written 0, ignored
   * - destination
     - 19:0
     - 25:20, Hsiao (26,20)
     - 31:26, written 0, ignored

The check masks are generated into the code package. A zero syndrome means
no error. A syndrome equal to a data column flips that bit, and one of weight
1 names a check bit. Any other syndrome (even weight, or one of the two
unused odd-weight key columns) makes the word uncorrectable. An all-zero
word is a codeword, so a cleared bucket reads as empty and clean. A bucket is
unreadable when either of its words is uncorrectable. It takes part in no
match, counts as full (occupancy 2) and raises a DELETE_BUCKET.

Frame
-----

``wb_frame`` at the pins in cycle *f* loads ``frame_marker`` at edge *f+1*.
A counter then gives the frame cycle *k* = (*c* - *f*) mod 8 of every cycle
*c*. The counter locks at the first marker, and ``sts_ready`` waits for it
as well as for the table clear. The SRAM inputs come from registers, so the
cycle before an SRAM edge decides what that edge does.

.. list-table::
   :header-rows: 1

   * - cycle *k*
     - SRAM edge that it sets up
     - SRAM phase
   * - 1
     - maintenance read (broadcast key, or the scrub bucket)
     - 0
   * - 2, 3, 4, 5, 7, 0
     - lookup read of the lookup presented in cycle *c* - 1
     - 1 to 4, 6, 7
   * - 6
     - maintenance write of one bucket
     - 5

``lkp_ready`` is registered from the frame counter and is low in cycles
*f* and *f+5*, so a lookup never meets the maintenance slots.

Lookup pipeline
---------------

A lookup accepted at the pins in cycle *t* and the maintenance read of the
frame (taken as a slot presented in cycle *f*) travel through the same
registers. The slot carries its key, port, learn bit, its four bucket
indexes and a mask of the sub-tables that it reads.

.. list-table::
   :header-rows: 1

   * - register loaded at edge
     - contents
     - logic in the cycle before
   * - *t+1*
     - ``lkp_`` inputs, ``lkp_ready`` as seen
     - none
   * - *t+2*
     - SRAM address, enable and write per sub-table; slot
     - key select (lookup or broadcast), four H3 hashes, address multiplexer
   * - *t+3*
     - slot
     - SRAM access
   * - *t+4*
     - raw key and destination words, syndromes and per-entry check
       partials; slot
     - SRAM clock-to-output (218 ps), check trees
   * - *t+5*
     - per entry: match and valid; per bucket: unreadable, corrected; the
       eight corrected destinations; slot
     - syndrome decode, correction, eight 58-bit compares
   * - *t+6*
     - result; learn queue entry; status events
     - hit and destination select, move and learn decision, occupancy,
       duplicate and queue checks
   * - *t+7*
     - result
     - none
   * - *t+8*
     - ``res_`` pins
     - none

Corrected key words are never registered on the lookup path. The check
trees run in the SRAM output cycle, so the cycle after it holds only the
syndrome decode, the correction and the compares, and it is the deepest
stage of the partition.

``res_learn`` reports that the lookup raised a learn or move, whether or not
the queue then keeps it.

Maintenance
-----------

A broadcast at the pins in cycle *f* is registered at *f+1*, hashed and read
at SRAM edge *f+3*, compared at *f+4* like a lookup, decided at *f+5* and
merged at *f+6*. The write lands at SRAM edge *f+8*. The frame record
(``record``, loaded at *f+2*) holds the broadcast's operation, key, entry,
sub-table, index and error injection until *f+10*. It also holds the check
bits of the new entry placed in either position, computed at *f+1* from the
key, so that the merge never runs a full encoder.

At *f+5* the maintenance slot loads a hold register of each bucket's raw
words, syndromes and the check partials of each entry, already corrected.
Lookups overwrite the SRAM outputs in phases 1 to 4, so the hold register is
the only copy of the bucket. At *f+6* the merge corrects the raw bits of the
entry that stays, puts the new entry (or zeros) in the other position, and
forms the check bits by XOR of the stored partial of the entry that stays
with the record's partial of the new entry. Each pair of sub-tables shares
one write-data register pair, since only one bucket is written per frame.

The decision at *f+5*:

.. list-table::
   :header-rows: 1

   * - ``wb_op``
     - key found in a readable bucket
     - key not found, no bucket unreadable
     - key not found, a bucket unreadable
   * - INSERT
     - update the entry in place, unless it is static; applied
     - the preferred bucket if it has room, else the least-loaded of the
       four (leftmost on ties); applied. All four full: no write, not
       applied, learn dropped
     - write the preferred bucket if it is readable and has room, raise
       DELETE_KEY, not applied
   * - INSERT_ANY
     - update in place, static entries too; applied
     - least-loaded of the four (leftmost on ties); applied. All four full:
       no write, not applied
     - no write, raise DELETE_KEY, not applied
   * - DELETE_KEY
     - clear the entry; applied
     - no write; applied
     - no write; not applied
   * - DELETE_BUCKET
     - clear the bucket whatever it holds, without reading it; applied
     -
     -

Unreadable buckets count 2 in the least-loaded pick and are never a target.
Beside an unreadable bucket the partition never falls back to a bucket of
its own choice, because the copies that read clean may choose another one.
An INSERT writes only the spine's preferred bucket, which they write too,
and an INSERT_ANY writes nothing, so its copy differs from theirs at most
by the missing key until the DELETE_KEY lands.
Every read that finds an unreadable bucket raises DELETE_BUCKET for the
leftmost one. A DELETE_BUCKET frame reads nothing, so it raises nothing and
counts no error. A
second unreadable bucket of the same key is raised by the next read that
finds it. The new entry goes into the first invalid position of the target.

A frame with no broadcast scrubs one bucket. The scrub pointer runs through
sub-table 0 indexes 0 to 255, then sub-table 1, and so on, one step per
scrub frame. After a reset the scrub starts at sub-table 0, bucket 0, in the
first frame after ``sts_ready`` rises. Every pipe takes the same steps
because they leave reset and the clear together and see the same broadcasts.
The scrub reads only its own sub-table and writes a word back only if it
corrected it. A clean word is left as it is, so that an error arriving
between the read and the frame's write slot is not overwritten by the word
read before it; the next read of the bucket finds it. An uncorrectable word
is not written and raises DELETE_BUCKET.

The spine grants one more write before it sees the recovery of a broadcast
that a partition could not apply (not applied with an unreadable bucket,
which excludes a full drop). That write may place its key differently in
this copy, which lacks the failed write's change. So when the next frame's
write places a new entry here, the partition raises DELETE_KEY for its key
as well, and the key comes back at its next source lookup. A write that
updates an entry in place, or a frame that scrubs, raises nothing. An
acknowledged static entry is never deleted this way, since a write that
finds its key places nothing.

``wb_inject`` applies to the write of its own broadcast: 1 inverts key data
bit 0, 2 key data bits 0 and 1, 3 destination data bits 0 and 1. A
broadcast that writes nothing plants nothing.

``sts_applied`` is high in cycle *f+9* when the broadcast of *f* was
applied, and low in every other cycle.

Learn queue
-----------

The queue has four normal places for learns and moves and four reserved
places for recovery deletes, behind the output register that drives the
``lrn_`` pins. A lookup fills one normal place at most, and a read fills at
most one DELETE_BUCKET and one DELETE_KEY place. One bad bucket raises at
most three recovery deletes before the spine takes the first (its
DELETE_BUCKET, the DELETE_KEY of the failed write and the DELETE_KEY of the
write behind it), so four places leave one to spare. Recovery deletes leave
ahead of learns already waiting, so the places fill only when several
buckets go bad together.

.. list-table::
   :header-rows: 1

   * - ``lrn_op``
     - request
     - ``lrn_table``
     - ``lrn_index``
   * - 0
     - learn of a missing key
     - 0
     - the key's four buckets
   * - 1
     - move (learned entry hit with another port)
     - sub-table that hit
     - the key's four buckets
   * - 2
     - recovery DELETE_KEY
     - 0
     - the key's four buckets
   * - 3
     - recovery DELETE_BUCKET
     - its sub-table
     - its bucket, in every field

The output register loads the oldest recovery delete if any, else the
oldest learn or move. A new learn or move goes straight into it when nothing
waits, so its request is at the pins in cycle *t+6*. Recovery deletes always
pass through a place. ``lrn_ready`` is registered before use, so the
partition sees a take one cycle late and loads the next request one cycle
after that. It relies on the spine keeping ``lrn_ready`` low in the cycle
after a take.

Rules, applied to the waiting places and to the request that enters:

- A learn or move is dropped and counted (``sts_learn_dropped``) when the
  four normal places are full. A place that the output register empties at
  the edge at which a request enters is free for it.
- A learn or move identical (operation, key, port) to one waiting, in a
  place or the output register, is dropped without a count. A taken request
  counts as waiting in the output register until the register reloads.
- A learn whose key the frame record inserts (INSERT or INSERT_ANY) is
  dropped. A move is dropped only when the record writes the same
  destination. The record covers every request whose read preceded its
  write, because a request enters three cycles after its read.
- A recovery delete identical to one waiting in a place merges with it. It
  does not merge with the request at the ``lrn_`` pins, which the spine may
  be taking in that cycle, so ``sts_recovery`` stays high from the raise
  until the spine has taken it.
- A recovery delete that finds all four reserved places full and no match
  is dropped and counted in ``sts_learn_dropped``. A dropped DELETE_BUCKET
  is raised again by the scrub or by the next lookup or maintenance read of
  that bucket, since the bucket stays unreadable until it is cleared. A
  dropped DELETE_KEY is not raised again (see Known limits).
- A DELETE_BUCKET whose bucket the frame record clears is discarded, in a
  place or entering. Its read preceded the clear. A request already at the
  ``lrn_`` pins stays until taken, and the spine discards it then, since
  it compares each take with the deletes granted and landed while the
  request waited ("Nunivak-FDB spine", Duplicates).
- ``sts_recovery`` is high in each cycle after one in which a recovery
  delete is in a reserved place or the output register.

Occupancy
---------

A request's ``lrn_occ`` counts the writes landed before the cycle in which
the spine takes it. The decision at *f+5* gives the change of the frame's
write (one bucket +1, -1, or cleared). The output register and the waiting
places take it at edge *f+9*. A request entering at *f+9* or *f+10* read
before the write, so it takes the change as it enters. Counts saturate at 0
and 2. From release 1.1 on, a write that carried a double-bit error from
``INJECT`` (the decision registers ``write`` and ``write_inject``) sets its
bucket's count to 2 in the same edges, whatever its kind.

Clear, reset and clock gating
-----------------------------

``rst_n`` arrives across the top like the other spine-edge inputs, so it
goes into a register first, and every other register resets from that one,
a cycle after the pin in every partition alike. The SRAM models power up
random, so after the reset the partition writes zero to addresses 0 to 255
of all eight SRAMs in parallel (256 cycles). ``lkp_ready`` and
``sts_ready`` stay low until the clear has ended and the frame counter has
locked, which puts ``sts_ready`` 258 cycles after the release of ``rst_n``
and ``lkp_ready`` at the first lookup slot after that. A reset discards
every request, slot and record. From release 1.1 on, ``lkp_ready`` also
falls on the ``rst_n`` pin itself, a cycle before the reset register, and a
second valid pipeline without reset (``slot_accepted``, then
``result_valid``) carries every accepted lookup to ``res_valid``, while the
reset clears ``slot_lookup`` and the result fields, so that a lookup caught
by the reset is answered as a miss. All resets are synchronous. Registers that load on an enable sit behind
``fdb_clock_gate``. Those with a reset value gate on the enable OR the
reset, because the reset would otherwise never reach them. ``scan_en`` is
the gates' test enable only. ``scan_out`` is tied low and ``scan_in`` is
unread until scan insertion.

Known limits
------------

- A read that finds two unreadable buckets raises DELETE_BUCKET for one.
  The other is raised by a later read.
- A learn-drop event and a recovery-overflow event in the same cycle give
  one ``sts_learn_dropped`` pulse.
- A DELETE_KEY dropped for lack of a reserved place leaves its key where
  the copies placed it, which may differ between copies, until the key is
  next deleted or a later write finds it beside an unreadable bucket. It
  needs more than one bad bucket in a pipe within a few frames.
