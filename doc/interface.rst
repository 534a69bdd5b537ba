Nunivak-FDB interface
=====================

Nunivak-FDB is the learned-address table of a four-pipe switch. Each pipe
looks up MAC addresses in its own copy of the table (``fdb_table``), and the
spine in the top level (``fdb_top``) turns misses and station moves into
writes that land in all four copies in the same cycle. This note gives what
is seen at the ports and registers of both levels. The plan
(Nunivak-FDB plan) gives the structure behind it.

Conventions
-----------

- Cycle *c* is the clock period that follows rising edge *c*. A signal "in
  cycle *c*" is the value at the pins during that period, and a register
  that samples it does so at edge *c+1*.
- All ports are synchronous to ``clk`` except the ``mgmt_`` group, which is
  synchronous to ``clk_mgmt``. Resets are active low.
- The key of an entry is the 58-bit value {FID, MAC}, with the MAC in the
  low 48 bits.
- Sub-table *s* indexes its bucket with the H3 hash
  ``index_s[b] = ^(key & HASHs_MASK[b])``; the masks are listed in
  ``rtl/fdb_code_pkg.sv``, which a script generates.

Top-level ports
---------------

Each pipe *N* (0 to 3, west to east) has its own lookup and result groups.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 GHz (1.125 GHz in release 1.1)
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``clk_mgmt``
     - in
     - 1
     - management clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_mgmt_n``
     - in
     - 1
     - management reset
   * - ``pipeN_lkp_valid``
     - in
     - 1
     - a lookup is presented
   * - ``pipeN_lkp_learn``
     - in
     - 1
     - source lookup: learn the key on a miss or a move
   * - ``pipeN_lkp_mac``
     - in
     - 48
     - MAC address
   * - ``pipeN_lkp_fid``
     - in
     - 10
     - filtering-database ID
   * - ``pipeN_lkp_port``
     - in
     - 9
     - ingress port of a source lookup, ignored otherwise
   * - ``pipeN_lkp_ready``
     - out
     - 1
     - a lookup presented in this cycle is accepted
   * - ``pipeN_res_valid``
     - out
     - 1
     - result of the lookup accepted eight cycles before
   * - ``pipeN_res_hit``
     - out
     - 1
     - the key is in the table
   * - ``pipeN_res_dest``
     - out
     - 9
     - destination port of the entry (0 on a miss)
   * - ``pipeN_res_static``
     - out
     - 1
     - the entry is static
   * - ``pipeN_res_move``
     - out
     - 1
     - source lookup hit a learned entry with another port
   * - ``pipeN_res_learn``
     - out
     - 1
     - the lookup raised a learn request (a miss or a move)
   * - ``pipeN_res_error``
     - out
     - 1
     - one of the key's four buckets was uncorrectable
   * - ``mgmt_req``
     - in
     - 1
     - management request, four-phase handshake
   * - ``mgmt_write``
     - in
     - 1
     - write access
   * - ``mgmt_addr``
     - in
     - 16
     - register address
   * - ``mgmt_wdata``
     - in
     - 32
     - write data
   * - ``mgmt_ack``
     - out
     - 1
     - access complete
   * - ``mgmt_rdata``
     - out
     - 32
     - read data, valid while ``mgmt_ack`` is high
   * - ``mgmt_error``
     - out
     - 1
     - the access was not performed, valid while ``mgmt_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - chains 4N to 4N+3 run through pipe N, 16 through the spine's
       ``clk`` registers and 17 through its ``clk_mgmt`` registers
   * - ``scan_out``
     - out
     - 18
     - chain outputs

Lookups
-------

A lookup is accepted when ``lkp_valid`` and ``lkp_ready`` are both high in
one cycle. Its result appears with ``res_valid`` exactly eight cycles later,
in every pipe and whatever else the block is doing. Results leave in the
order that the lookups were accepted. A lookup presented while ``lkp_ready``
is low is not performed, gets no result and is counted as a dropped lookup.

The table works in frames of eight cycles. In each frame, two cycles belong
to the write path, so ``lkp_ready`` is low in two cycles of every eight, five
cycles apart, and high in the other six once the table is ready. The pattern
has the same phase in all four pipes. ``lkp_ready`` is low throughout a core
reset and the table clear that follows it. A core reset does not cancel a
lookup that was accepted before it: the lookup still gets ``res_valid``
eight cycles after it was accepted (see Resets).

A lookup reads the table three cycles after it is presented. A lookup
presented in cycle *t* therefore sees every write that landed in cycle
*t+2* or earlier and none that lands later.

The result of a lookup of key K:

.. list-table::
   :header-rows: 1

   * - case
     - hit
     - dest
     - static
     - move
     - learn
     - error
   * - K present, destination lookup
     - 1
     - entry
     - entry
     - 0
     - 0
     - see below
   * - K present, source lookup, same port or static entry
     - 1
     - entry
     - entry
     - 0
     - 0
     - see below
   * - K present, source lookup, learned entry with another port
     - 1
     - entry (old)
     - 0
     - 1
     - 1
     - see below
   * - K absent, destination lookup
     - 0
     - 0
     - 0
     - 0
     - 0
     - see below
   * - K absent, source lookup
     - 0
     - 0
     - 0
     - 0
     - 1
     - see below

``res_error`` is 1 when any of K's four buckets held an uncorrectable word.
Such a bucket takes part in no match, so K reads as absent if its copy lies
there. A single-bit error is corrected and is not seen in the result.

Learning
--------

A learn request of key K enters the spine and is broadcast to all four pipes
as one write, which lands in all four copies in the same cycle. For a lookup
presented in cycle *t* with no other request waiting, the write lands by
cycle *t+23*. A write that lands in cycle *w* is seen by the lookups
presented in cycle *w-2* or later, in every pipe.

The spine takes one write per frame, so the block learns or deletes at most
one key every eight cycles (140.8 million a second at 0.888 ns, 156.25
million at 0.800 ns). Requests from the four pipes and the control port are
served round-robin.

- A learn of a key that is already present updates it in place, so a key
  is never held twice in one copy.
- A learn never changes a static entry.
- A move updates the entry in the sub-table where it was found.
- A learn of a missing key takes the least-loaded of its four buckets
  (leftmost on ties). Which bucket it takes is not visible at the ports,
  except that a key is dropped only when all four of its buckets are full.
  Such a learn is still broadcast and counted in ``LEARN_COUNT``. Each pipe
  that drops it counts it in its ``LEARN_DROPPED``, and ``FULL_COUNT``
  counts it once.
- Two pipes that learn one key at about the same time give one entry. Which
  port it holds, where the two differ, is that of the request served first
  by the round-robin order. The other request is dropped and counted in
  ``DUPLICATE_COUNT``, and the next source lookup from the other port is a
  move.
- A learn request is dropped while a request of the same key and port waits
  in its pipe's queue, and when an insert of the same key lands between its
  lookup and its own turn. A second move of one key to another port is kept
  and written after the first. These drops in the pipe's queue are counted
  nowhere. A learn dropped at the ``lrn_`` pins or in the spine because an
  insert of its key landed is counted in ``DUPLICATE_COUNT``. A move
  waiting in its pipe is dropped in that case only when the insert writes
  the move's own port, so a move to another port still updates the entry. A
  move at the ``lrn_`` pins or in the spine when the insert lands is not
  dropped. It rewrites the entry, with the same port where the two agree,
  and ``LEARN_COUNT`` counts it, except that a move waiting in the spine
  when an identical move (same key, port and sub-table) is granted merges
  with it and is counted in ``DUPLICATE_COUNT``. A delete of the key drops
  neither.
- Each pipe holds a small queue of learn requests. When it is full, a new
  learn or move is dropped and counted (``LEARN_DROPPED``). Recovery
  deletes have four places of their own in each pipe (see Errors and
  recovery).
- While a recovery delete waits anywhere in the block, learns and moves
  wait too. A learn or move of a pipe that itself has recovery deletes
  waiting is dropped then and counted in that pipe's ``LEARN_DROPPED``.
  This includes a learn raised by the same lookup as the delete, which
  reaches the ``lrn_`` pins first when nothing else waits. It comes back at
  the key's next source lookup.

Errors and recovery
-------------------

Every SRAM word carries SEC-DED. A single-bit error is corrected on every
read and written back by the scrub, which writes no word that it read
clean. A word with a double-bit error is
uncorrectable: its bucket is cleared in all four copies (DELETE_BUCKET), and
a key whose copies may now differ is deleted in all four (DELETE_KEY). A
write that one pipe could not apply is such a case, and so is the next
write if it placed a new key in that pipe. Learned keys come back at their
next source lookup. A static key lost this way is reported by the control
command that wrote it, as below.

One uncorrectable word raises at most three recovery deletes in its pipe,
which has four places for them: one DELETE_BUCKET and up to two DELETE_KEY.
A recovery delete that finds the four places full, which takes several bad
buckets in one pipe at once, is dropped and counted in that pipe's
``LEARN_DROPPED``. A dropped DELETE_BUCKET is raised again by the scrub or
by the next read of the bucket. A dropped DELETE_KEY is not, and the key
can then read differently in the four pipes until it is next deleted.

Every read of a bad bucket raises DELETE_BUCKET until the bucket is
cleared: lookups in any pipe, the scrub and the reads of a write. Only one
of them is broadcast. A DELETE_BUCKET whose read came before an identical
one (same sub-table and bucket, from any pipe) landed in the reading copy
is discarded wherever it waits when that delete lands or is granted: in
the read pipeline, in a reserved place, at the ``lrn_`` pins, or in the
spine. The discard is a merge and is counted nowhere. A DELETE_BUCKET of
another sub-table, and a DELETE_KEY, are never discarded for it. A read
after the landing that finds the bucket unreadable again is a new error and
raises a DELETE_BUCKET that is broadcast. ``DELETE_COUNT`` therefore counts
each bad bucket once for each time it is found bad after its last clear,
plus every DELETE_KEY and control delete. It counts more only when a
DELETE_BUCKET was dropped for lack of a place and raised again.

A learn request carries the occupancy of the key's four buckets as its
lookup read them: the entries of each bucket (0 to 2), and 2 for a bucket
that was unreadable. While the request waits in its pipe's queue, every
write that lands in that pipe's copy updates the count of the bucket it
wrote. A write that places a new entry adds one, a delete that removes an
entry takes one away, and DELETE_BUCKET clears the bucket. A write that
rewrites a present key, and a scrub's write-back, change no count. A write that ``INJECT`` corrupted with a double-bit error
leaves its bucket unreadable, so the bucket then counts 2, whatever the
write did to its entries. The partition's ``lrn_occ`` shows these counts,
and the spine therefore prefers another bucket for the learn. This rule
decides only where the learn is placed. In the pipe that holds the
unreadable word, the learn's write still reads all four of the key's
buckets, finds one unreadable and reports the write not applied, so the
recovery deletes above follow in either case.

Once the spine has taken the request, its occupancy is corrected only by
the writes that the spine has broadcast and that had not landed by then
(the spine's in-flight correction). It charges a learn to its preferred
bucket, a control insert to all four of its buckets, and a delete to none.
``INJECT`` can corrupt only a control insert or delete, and such a write is
charged exactly as the same write without the error. It does not make the bucket count 2, because the
spine's record of its grants holds no error kind. The learn's write may
then be placed in that bucket. The pipe that holds the unreadable word does
not apply it, and recovery follows as above: DELETE_BUCKET of the bucket and
DELETE_KEY of the key, in all four copies. The key comes back at its next
source lookup.

A word that decays to a double-bit error while a request waits is not known
until a read finds it, so neither the queue nor the spine counts it. The
learn's write reads the bucket in every pipe before it writes. The pipe that
finds the word unreadable does not apply the write, and the same recovery
deletes follow.

Management port
---------------

An access is a four-phase handshake on ``clk_mgmt``. The master drives
``mgmt_write``, ``mgmt_addr`` and ``mgmt_wdata``, then raises ``mgmt_req``,
and holds all four until ``mgmt_ack`` rises. ``mgmt_rdata`` and
``mgmt_error`` are valid while ``mgmt_ack`` is high. The master then drops
``mgmt_req``, the block drops ``mgmt_ack``, and the master may raise the
next request once ``mgmt_ack`` is low. ``clk_mgmt`` may stop while no access
is in progress.

An access to an unmapped address, or a write to a read-only register,
completes with ``mgmt_error`` high and no effect. ``COMMAND`` reads as 0.

The management side sees the core reset through a synchronizer, up to three
``clk_mgmt`` cycles after ``rst_n`` rises. A request that finds the core in
reset therefore waits four ``clk_mgmt`` cycles. If the management side has
seen the core leave reset by then, the access is performed as usual, so an
access raised in the first cycle after the core reset ends is performed.
Otherwise it completes with ``mgmt_error`` high and no effect. Since the
synchronizer takes up to three cycles, an access raised three or four
``clk_mgmt`` cycles before ``rst_n`` rises can still be refused.

Registers
~~~~~~~~~

Addresses are register numbers. Bits that the table does not list read as
0, and writes to them are ignored. Every register is held in the core, so
the core reset clears the counters, ``KEY_LOW``, ``KEY_HIGH``, ``ENTRY``,
``INJECT``, the command result and the uncorrectable-seen flag of
``STATUS``, and the management reset clears none of them. Counters are 32 bits and wrap. A lookup presented
while ``lkp_ready`` is low counts as dropped, during the table clear too.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4644_4202 from release 2.3; the low byte is the block's revision
       (releases 1.0 to 2.2 read 0x4644_4201)
   * - 0x0001
     - ``STATUS``
     - RO
     - bit 0 table ready; bit 1 command busy (reads 0: an access is
       performed only when no command runs); bits 3:2 result of the last
       command (0 done, 1 table full, 2 failed); bit 4 uncorrectable seen,
       cleared by the read that returns it (from release 2.3, 0 before)
   * - 0x0002
     - ``KEY_LOW``
     - RW
     - MAC bits 31:0
   * - 0x0003
     - ``KEY_HIGH``
     - RW
     - bits 15:0 MAC bits 47:32, bits 25:16 FID
   * - 0x0004
     - ``ENTRY``
     - RW
     - bits 8:0 destination, bit 16 static
   * - 0x0005
     - ``COMMAND``
     - WO
     - 1 insert, 2 delete; other values complete with ``mgmt_error``
   * - 0x0006
     - ``INJECT``
     - RW
     - bits 1:0 kind (1 single-bit key word, 2 double-bit key word, 3
       double-bit destination word), bits 5:4 pipe, bit 8 armed
   * - 0x0010 + 4N + k
     - ``PIPE_COUNT``
     - RO
     - pipe N's events: k = 0 corrected, 1 uncorrectable, 2 lookups
       dropped, 3 learns dropped (by a full queue, by four full buckets in
       pipe N's copy, or while pipe N has recovery deletes waiting), and
       recovery deletes that found no place
   * - 0x0020
     - ``LEARN_COUNT``
     - RO
     - learn and move writes broadcast (control inserts are not counted)
   * - 0x0021
     - ``DELETE_COUNT``
     - RO
     - delete writes broadcast, control and recovery deletes alike
   * - 0x0022
     - ``DUPLICATE_COUNT``
     - RO
     - learn requests dropped as duplicates in the spine
   * - 0x0023
     - ``FULL_COUNT``
     - RO
     - learn and move writes that a partition did not apply because all four
       buckets were full, counted once per write from the partitions'
       status

Uncorrectable seen
~~~~~~~~~~~~~~~~~~

Release 2.3 adds ``STATUS`` bit 4, so that control software can poll one
bit instead of four counters. The flag is set by every uncorrectable report
of any pipe, from a lookup or the scrub alike, which are the events that
``PIPE_COUNT`` k = 1 counts. A report falls in the core cycle in which the
spine's status register holds the pipe's event (the cycle after
``sts_uncorrectable`` at the partition's pins), and the counter takes it at
the end of that cycle.

The core performs an access in one core cycle. A ``STATUS`` read returns the
flag as it stands in that cycle and clears it at the end of the cycle. A
report in the same cycle wins over the clear, so the flag is set after that
cycle and the next read returns 1. A report is therefore returned by the
first performed read whose core cycle comes after it, and no report is lost
between two performed reads. Reads of other registers leave the flag as it is, and so
does a write to ``STATUS``, which completes with ``mgmt_error`` and no
effect.

With a single report in core cycle *r*, a ``STATUS`` read performed in
core cycle *a* and the next performed read in cycle *b* (the last row has
two reports):

.. list-table::
   :header-rows: 1

   * - report
     - the read in cycle *a* returns
     - the read in cycle *b* returns
   * - *r* = *a* - N, N of 1 or more
     - 1
     - 0
   * - *r* = *a*
     - 0
     - 1
   * - *r* = *a* + N, N of 1 or more, before *b*
     - 0
     - 1
   * - one report in cycle *a* - 1 and one in cycle *a*
     - 1
     - 1

A core reset clears the flag. A management reset does not, but it can lose
a value that a read returned (see Resets).

Control commands
~~~~~~~~~~~~~~~~

A write to ``COMMAND`` starts a command on the key in ``KEY_LOW`` and
``KEY_HIGH``. The write is acknowledged only when the command has ended,
and ``STATUS`` bits 3:2 then give its result.

- Insert writes ``ENTRY`` for the key in all four copies: in place if the
  key is present (a static entry too), else in the least-loaded of its four
  buckets. It ends as "table full" if all four are full.
- Delete removes the key from all four copies. Deleting an absent key is
  done.
- A command that some pipe could not apply, because of an uncorrectable
  bucket, is repeated once after the recovery deletes have landed. So is a
  command that all four applied while a recovery delete was still waiting
  or on its way anywhere in the block, since that delete could undo it. If
  the repeat meets either case again, the command ends as "failed".
- "Table full" is given only when no copy applied the insert and no
  recovery delete was waiting or on its way.

``INJECT``, when armed, corrupts the next write of a control command in the
named pipe alone: the key or destination word of the written bucket is
stored with one or two bits inverted. The bit is cleared when used. This
plants errors for tests without reaching inside the block.

Resets
------

``rst_n`` resets the core. It is asserted asynchronously into a
synchronizer in the spine, and one register for each partition and one for
the spine pass it on, so the four partitions leave reset in the same cycle.
When ``rst_n`` falls close to an edge of ``clk`` they can enter it one cycle
apart, and the table below then holds in each pipe from its own cycle 0.
Cycle 0 below is the cycle after the first rising edge of ``clk`` at which
those registers sample the synchronizer's output low, and P is the number
of rising edges at which ``rst_n`` itself is low. The
partitions' ``rst_n`` pins are low in cycles 0 to P+1, and each
partition's own reset register is low in cycles 1 to P+2. The partition is
in reset in those cycles. The spine's registers hold their reset values in
cycles 1 to P+2, and the partitions' in cycles 2 to P+3.

A core reset clears the four tables (256 cycles, all SRAMs in parallel),
discards learn requests and waiting commands, and clears the counters and
``STATUS`` bit 4.
Lookups that were accepted before it still get their results:

.. list-table::
   :header-rows: 1

   * - cycle
     - lookup and result ports, every pipe
   * - 0
     - ``lkp_ready`` as in normal operation; a lookup accepted now is the
       last before the reset
   * - 1
     - ``lkp_ready`` low; the result of the lookup accepted in cycle -7
       leaves as its read found the table
   * - 2 to 8
     - ``res_valid`` high in each cycle whose lookup was accepted eight
       cycles earlier (cycles -6 to 0), as a miss: ``res_hit``,
       ``res_dest``, ``res_static``, ``res_move``, ``res_learn`` and
       ``res_error`` are 0, and no learn request is raised for it
   * - 9 to P+260
     - ``res_valid`` low and ``lkp_ready`` low; the clear writes the tables
       in cycles P+4 to P+259
   * - P+261
     - ``lkp_ready`` high, the first cycle in which a lookup is accepted
       again; the frame's two write cycles follow at P+262 and P+265, and
       every eight cycles after them

This holds at every frame phase in which ``rst_n`` can fall. The phase
decides only which of cycles -6 to 0 had ``lkp_ready`` high, and so which
of cycles 2 to 8 carry a result. The frame restarts with the reset, so the
cycle of the first ``lkp_ready`` and the phase after it do not depend on
the phase before it. The result fields are cleared by the reset while the
valid bits run on, so every result due from cycle 2 on is a miss. The
lookups accepted in cycles -3 to 0 reach the decision stage in cycle 2 or
later, when the reset has already cut them off, so they raise no learn
request, recovery delete or error count anywhere. Those accepted in cycles
-6 to -4 have been decided by then. At the partition's pins they can still
show a learn request (``lrn_valid`` in cycles 0 and 1) and status events,
but the spine is in reset from cycle 1 and discards them, so no learn is
raised at the block's ports and their ``res_learn`` is 0.

A reset that falls during the table clear restarts the clear, and the
sequence above applies from its own cycle 0. No lookup has been accepted
since the earlier reset's cycle 0, because ``lkp_ready`` is low throughout
the clear. The results of the earlier reset's cycles 2 to 8 still leave in
those cycles, as misses, even where they fall after the second reset's
cycle 0, since every accepted lookup keeps its eight cycles.

After power-up, with ``rst_n`` low from the start, ``lkp_ready`` is known
from cycle 1, the result fields from cycle 2, and ``res_valid`` from
cycle 9. Before cycle 9, ``res_valid`` may be unknown, since its registers
take no reset and are emptied by the reset's first eight cycles. After a
scan load the same holds: ``res_valid`` follows whatever the load left
until cycle 9 of the next reset.

The table holds for every P of 0 or more. A pulse that falls and rises
between two edges (P = 0) still resets the synchronizer, and the shortest
pulse that the block takes is the one that lasts the synchronizer's
minimum reset pulse width (about 40 ps in the kit's slow view, with sharp
edges). A still shorter pulse can leave the synchronizer partly reset, and
the registers that pass it on can then disagree, so it must not be given.

Lookups presented in cycle 0 or while the partition is in reset are not
counted as dropped. Those presented during the rest of the clear are.

The management side sees the core reset through a synchronizer on
``clk_mgmt``, which sees it for certain only when ``rst_n`` is low for at
least one ``clk_mgmt`` period and a margin, that is at 14 rising edges of
``clk`` (at least 10.4 ns at 0.800 ns). A shorter pulse resets the core
fully but may pass unseen there. An access in progress then still ends with
``mgmt_error`` high and no effect, because the core's side answers a request
that is still up 32 cycles after its reset with an error. So does an access
raised soon after such a pulse (seen up to about cycle P+34), because it
reaches the core during those 32 cycles. An access whose acknowledge was
already on its way to the management side when the reset fell ends as
performed, with ``mgmt_ack`` up to two ``clk_mgmt`` edges after the reset,
and the reset then clears what it wrote.

A management access that is in progress when the core reset is asserted
completes with ``mgmt_error`` high. A command already broadcast may or may
not have written the table before the clear, and the clear removes it.
``STATUS`` bit 0 rises when the clear has ended.

``rst_mgmt_n`` resets the management side only. The table, the lookups and
a command already started in the core go on. The core discards the
acknowledge of an access that the reset cut off. After the reset, the
management side takes no new request until the core has finished the
earlier one, so the first access after the reset waits for it. A request
held high through the release of ``rst_mgmt_n`` is performed after it. The
reset clears ``mgmt_ack`` at the next rising edge of ``clk_mgmt``, so after a
pulse shorter than one period the master must wait for ``mgmt_ack`` to be
low before it raises a request. How many ``clk_mgmt`` edges the first access
after the reset takes is not fixed here. Its
synchronizer takes any pulse that lasts the reset pin's minimum width, and
the core sees every such pulse, since ``clk`` is much faster than
``clk_mgmt``.

The management reset leaves ``STATUS`` bit 4 as it is. A ``STATUS`` read
that the reset cuts off after the core has performed it has still cleared
the flag, and the value it returned is lost with the access. Software must
therefore read the ``PIPE_COUNT`` counters after a management reset to
learn of uncorrectable reads that such a read may have taken.

Order between requests
----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a lookup and a write of the same bucket in one frame
     - the lookup sees the old contents if it was presented two or more
       cycles before the write lands, and the new ones otherwise
   * - two pipes learn one key
     - one entry, with the port of the request served first
   * - a move and a learn of another key into one bucket
     - the move updates in place; the learn takes a free place or falls
       back to another of its buckets
   * - a control delete and a learn of one key
     - served in round-robin order; a learn served after the delete
       inserts the key again
   * - learns, moves and control commands during recovery
     - the spine holds them while recovery deletes are waiting anywhere in
       the block, then serves them; a learn or move of a pipe with its own
       recovery deletes waiting is dropped and counted
   * - a control command and a recovery delete still to land
     - the command is repeated after the delete, and ends as done only if
       no recovery is left then
   * - two reads of one bad bucket (lookups in any pipe, the scrub) before
       its DELETE_BUCKET lands
     - one DELETE_BUCKET is broadcast and counted; the later one is
       discarded wherever it waits, also at the ``lrn_`` pins
   * - a read of the bucket after that landing that finds a new error
     - a new DELETE_BUCKET, broadcast and counted
   * - bad buckets with the same index in two sub-tables
     - two DELETE_BUCKETs, each broadcast and counted once
   * - a lookup and a core reset
     - a lookup accepted in cycle 0 or earlier gets ``res_valid`` eight
       cycles later; results due in cycles 2 to 8 are misses with no learn,
       and ``lkp_ready`` is low from cycle 1 (see Resets)
   * - a waiting learn request and a write that leaves one of its buckets
       unreadable (``INJECT``, double-bit)
     - in the partition's queue the bucket counts 2 from the write on, and
       the spine prefers another bucket; a request that the spine has
       already taken counts the write as the same write without the error;
       in both cases the learn's write is not applied in the pipe that
       holds the bad word, and recovery follows
   * - a waiting learn request and a word of one of its buckets that decays
     - not counted; the learn's write finds the word and is not applied in
       that pipe, and recovery follows
   * - an uncorrectable report and a ``STATUS`` read in the same core
       cycle
     - the read returns the flag as it stood before the report, and the
       next read returns 1
   * - a management reset and a ``STATUS`` read that the core has
       performed
     - the flag is cleared and the returned value is lost with the access;
       ``PIPE_COUNT`` still counts the reports
   * - a management access and a core reset with ``rst_n`` low at fewer
       than 14 rising edges of ``clk`` (not certain to last 10.4 ns)
     - an access in progress, or raised until about cycle P+34, ends with
       ``mgmt_error`` high, unless its acknowledge was already on its way
       to the management side
   * - a lookup in the first cycle after either reset
     - after ``rst_n``: not accepted until ``lkp_ready`` rises; after
       ``rst_mgmt_n``: unaffected
   * - a management access in the first cycle after either reset
     - after ``rst_n`` low at 14 rising edges of ``clk`` or more (at least
       10.4 ns): performed, or with a command
       held until the table is ready (after a shorter pulse see the row
       above); after ``rst_mgmt_n``: performed once the core has
       finished any access that the reset cut off

Partition ports
---------------

``fdb_table`` has the ports below. The lookup, result and scan groups are
those of the top without the ``pipeN_`` prefix, and ``scan_in`` and
``scan_out`` are 4 bits wide. ``rst_n`` is the core reset as distributed by
the spine: synchronous, and released in the same cycle in all four
partitions. The cycles of Resets hold at the partition's pins too, with
cycle 0 the first cycle in which its ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``lrn_valid``
     - out
     - 1
     - a request is offered; held with its fields until taken, except
       that ``lrn_occ`` takes each write that lands while it waits
   * - ``lrn_op``
     - out
     - 2
     - 0 INSERT (learn of a missing key), 1 MOVE (update in place in
       ``lrn_table``), 2 DELETE_KEY, 3 DELETE_BUCKET
   * - ``lrn_mac``, ``lrn_fid``
     - out
     - 48, 10
     - the key
   * - ``lrn_port``
     - out
     - 9
     - port to learn
   * - ``lrn_index``
     - out
     - 32
     - the key's bucket in sub-table s at bits 8s+7:8s; for DELETE_BUCKET,
       the bucket in the field of its sub-table; with ``SUBTABLES`` = 3,
       bits 31:24 are 0, except in a DELETE_BUCKET
   * - ``lrn_occ``
     - out
     - 8
     - entries held in each of the four buckets (0 to 2) at bits 2s+1:2s;
       an uncorrectable bucket counts 2, and so does one that a corrupted
       write made unreadable while the request waited
   * - ``lrn_table``
     - out
     - 2
     - sub-table of a move or a DELETE_BUCKET
   * - ``lrn_ready``
     - in
     - 1
     - the spine takes the request offered in this cycle; low in the
       cycle after a take
   * - ``wb_valid``
     - in
     - 1
     - a write broadcast; only in a cycle with ``wb_frame``
   * - ``wb_op``
     - in
     - 2
     - 0 INSERT, 1 INSERT_ANY, 2 DELETE_KEY, 3 DELETE_BUCKET
   * - ``wb_mac``, ``wb_fid``
     - in
     - 48, 10
     - the key
   * - ``wb_dest``, ``wb_static``
     - in
     - 9, 1
     - the entry to write
   * - ``wb_table``
     - in
     - 2
     - preferred sub-table of INSERT, sub-table of DELETE_BUCKET
   * - ``wb_index``
     - in
     - 8
     - bucket of DELETE_BUCKET
   * - ``wb_frame``
     - in
     - 1
     - frame marker, one cycle in eight
   * - ``wb_inject``
     - in
     - 2
     - error to plant in this write (0 none)
   * - ``sts_ready``
     - out
     - 1
     - out of reset and the table clear has ended
   * - ``sts_applied``
     - out
     - 1
     - the broadcast of nine cycles before was applied; an insert dropped
       because all four buckets were full counts as not applied
   * - ``sts_recovery``
     - out
     - 1
     - recovery deletes are waiting in the partition; high in each cycle
       after one in which a recovery delete is in a reserved place or the
       output register, and so from the cycle of an ``sts_applied`` that
       reports a broadcast not applied because of an uncorrectable bucket
       (or the one after it that placed a new key) at the latest
   * - ``sts_corrected``, ``sts_uncorrectable``
     - out
     - 1, 1
     - one-cycle events: a lookup or maintenance read corrected a word, or
       found one uncorrectable
   * - ``sts_lookup_dropped``, ``sts_learn_dropped``
     - out
     - 1, 1
     - one-cycle events: a lookup presented without ``lkp_ready``; a
       learn or move dropped by a full queue, a recovery delete that found
       no reserved place, or a learn dropped because all four buckets were
       full

``sts_corrected``, ``sts_uncorrectable`` and ``sts_learn_dropped`` are high
in cycle *t+6*, where *t* is the cycle in which the lookup that raised the
event was presented, or *f* for the maintenance read of frame *f*.
``sts_lookup_dropped`` is high in cycle *t+2* of the lookup presented
without ``lkp_ready``.

Frame timing at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wb_frame`` is high in one cycle *f* of every eight, and a broadcast, if
any, comes in the same cycle. Counting from *f*:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - f
     - ``wb_frame`` and the broadcast at the pins
   * - f+1
     - broadcast in the partition's input register
   * - f+3
     - maintenance read of the key's four buckets (SRAM phase 0)
   * - f, f+5
     - ``lkp_ready`` low (a lookup presented then would read at phase 0 or 5)
   * - f+8
     - maintenance write of one bucket (SRAM phase 5)
   * - f+9
     - ``sts_applied`` for that broadcast
   * - f+8
     - next ``wb_frame``

A frame without a broadcast reads and writes back the next bucket of the
scrub order instead. A lookup presented in cycle *t* reads in cycle *t+3*,
raises its learn request in cycle *t+6* at the earliest, and gives its
result in cycle *t+8*.

The occupancy in a request counts every write that has landed before the
cycle in which the spine takes it. The spine adds the writes that it has
broadcast and that have not landed by then.
