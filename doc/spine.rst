Nunivak-FDB spine
=================

The spine (``u_spine``, module ``fdb_spine``) sits between the two inner
partitions. It takes learn requests from the four pipes and table commands
from the management port, grants one of them per frame, and sends the write
to all four partitions in the same cycle. It also owns the frame counter, the
core reset distribution, the event counters and the management port with its
clock-domain crossing. The ports and registers are those of the Nunivak-FDB
interface note. These notes give the structure behind them.

Learn path
----------

Each of the five requesters (pipes 0 to 3 and the control port, requester 4)
has an input register and a check register. A requester holds at most one
request in the spine, so ``lrn_ready`` is high only while both of its
registers are empty and no request is arriving. It comes from a flip-flop.
The partition queue holds the rest.

The frame counter runs from the release of the spine's reset. Phase 0 is the
cycle in which ``wb_frame`` is high at the partition pins, and a broadcast
register loads only at the edge into phase 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work in the cycle before the register
   * - t+6
     - partition request register (``lrn_`` pins)
     - partition
   * - t+7
     - input register
     - none, the pins load it directly
   * - t+8
     - check register
     - peer compares, in-flight correction, drops against recent grants
   * - f, first phase 0 from t+9
     - four broadcast registers (``wb_`` pins)
     - eligibility, least-loaded pick, round-robin, winner multiplexer
   * - f+8
     - write lands in every partition
     -
   * - f+9
     - ``sts_applied`` at the partition pins
     -
   * - f+10
     - spine status register
     - command result

Uncontended, a lookup presented in cycle t is broadcast in the first phase 0
from t+9. A lookup is never accepted in phase 0, so the broadcast comes by
t+15 and the write lands by t+23. The path has no spare stage. Every broadcast register, and every
``wb_frame`` and partition reset register, is one flip-flop from a common
source, so the four partitions see them in the same cycle. The assertion of
the reset is the exception. The synchronizer's output falls as soon as
``rst_n`` does, and the partition reset registers sample it as data, so a
fall close to an edge of ``clk`` can reach them one cycle apart.

Requests
~~~~~~~~

The spine sorts each request into one of five kinds when it enters the input
register.

.. list-table::
   :header-rows: 1

   * - kind
     - source
     - ``wb_op``
     - ``wb_table``
     - charged as in flight
   * - learn
     - ``lrn_op`` 0
     - INSERT
     - least-loaded pick
     - +1 on the picked bucket
   * - move
     - ``lrn_op`` 1
     - INSERT
     - ``lrn_table``
     - nothing
   * - recovery DELETE_KEY
     - ``lrn_op`` 2
     - DELETE_KEY
     - 0
     - nothing
   * - recovery DELETE_BUCKET
     - ``lrn_op`` 3
     - DELETE_BUCKET
     - ``lrn_table``
     - nothing
   * - control insert or delete
     - ``COMMAND``
     - INSERT_ANY or DELETE_KEY
     - 0
     - +1 on all four buckets (insert only)

Deletes are not charged, so the corrected occupancy can only be too high
until the delete lands. For DELETE_BUCKET the spine sends the index of
``lrn_table`` in ``wb_index``.

In-flight correction
~~~~~~~~~~~~~~~~~~~~

The occupancy in a request counts the writes that landed before the cycle c
in which the spine took it. A broadcast in cycle f lands at f+8, so the
spine must add the grants of cycles c-8 and later. Two history registers
hold them: A, the latest grant, and B, the one before it. Both hold the
request kind, the sub-table, the key, the four bucket indexes and the charge
of each sub-table. In the input stage
(cycle c+1) a request adds:

- A's charge, always, because A is at most seven cycles old and has not
  landed by c;
- B's charge when the frame phase is 0 or 1, because B then lands at c or
  c+1.

The charge counts on a sub-table whose bucket index equals the request's,
and the sum saturates at 2. Grants after c reach the request in the check
register: in phase 0 every valid check entry adds A's charge. Each grant is
therefore counted exactly once, and the pick in phase 7 sees the occupancy
of every write before its own. The history holds no error kind, so a write that
``INJECT`` corrupted is charged as the same write without the error; the
partition's own count of a waiting request is the one that takes such a
bucket as full ("Nunivak-FDB interface", Errors and recovery).

Duplicates
~~~~~~~~~~

Between the input and check registers the spine compares the five waiting
requests with each other (the input entry where there is one, else the check
entry) and registers three matrices: same key, identical request, and
identical DELETE_BUCKET (same sub-table and bucket). In phase 0 the grant of
the previous edge (winner register) drops, through these matrices:

- a waiting learn of the same key, when the grant inserts the key (learn,
  move or control insert);
- a waiting move, recovery DELETE_KEY or recovery DELETE_BUCKET identical to
  the grant, which merges the two.

A learn also drops in the input stage when A inserts its key, or B inserts
it in phase 0 or 1, since those writes land after the lookup read. It drops
there too when its pipe's stale flag is set (below). A control command is
never dropped, and a delete never drops a learn, so a learn served after a
delete of its key inserts it again. The spine counts dropped learns and
moves in ``DUPLICATE_COUNT``.

A recovery DELETE_BUCKET drops in the input stage when A, or B in phase 0
or 1, is a DELETE_BUCKET of the same sub-table and bucket. Its read then
came before that delete landed (the take is at the landing cycle at the
latest), and the landing clears the bucket it found bad. The compare uses
the kind and the sub-table, so that a DELETE_BUCKET never matches another
sub-table's bucket of the same index, nor a DELETE_KEY of the all-zero key,
whose indexes are all 0.

A request at a pipe's ``lrn_`` pins does not change while it waits, and the
pipe's input or check register can stay full for up to four grants of other
requesters, so the request can outlast A and B. Each pipe therefore keeps a
stale flag. It is set in phase 1, the last cycle in which B covers a take,
when the request that waited at the pins in the cycle before is a
DELETE_BUCKET identical to B, or a learn whose key B inserts. The flag is
passed to the input stage with the take, where it drops the request. The
compares read registers, so they add nothing to the pins' paths: the bucket
compare a copy of the pins, the key compare the pipe's input register,
which also loads while a request waits at the pins. A
DELETE_BUCKET dropped this way is a merge and is not counted. A
learn dropped this way is counted in ``DUPLICATE_COUNT`` like the spine's
other learn drops.

Pick and grant
~~~~~~~~~~~~~~

In phase 7 a check entry is eligible when it is valid and all four
partitions show ``sts_ready``. Learns, moves and control entries are held
while any partition shows ``sts_recovery`` or any pipe's input or check
register holds a recovery delete, so that no insert is placed while the
copies may differ. Only recovery deletes are granted then. This hold is
registered to keep it out of the grant path, so it acts one cycle late. It
still has no gap, because a partition keeps ``sts_recovery`` up through the
cycle in which the spine takes its last recovery delete, and the delete is
in the input register in the next cycle.

A requester holds one request in the spine, so a learn or move held there
would keep out the recovery deletes of its own pipe for good. A pipe's
learn or move in the check register is therefore dropped in any cycle in
which that pipe's registered ``sts_recovery`` is high, and is not eligible
in that cycle. It is counted in the pipe's ``LEARN_DROPPED`` and comes back
at the key's next source lookup.

The spine never drops a learn as full. The in-flight correction charges a
control insert to all four of its buckets although it fills one, so a
corrected occupancy of 2 everywhere does not prove a full table. Only the
partitions, which read the buckets, drop a learn as full.

Round-robin starts after the last requester granted. For a learn the spine
sends the leftmost sub-table of occupancy 0, else the leftmost of
occupancy 1, else sub-table 3. The partition treats it as a preference and
falls back to the least-loaded of its own read if that bucket is full. A
move goes to its own sub-table with no change in occupancy. To keep the stage shallow the pick is
done for all five entries in parallel and only the winner's result is
multiplexed. The grant clears its check entry, shifts A into B, and loads
A, the winner register and the four broadcast registers.

Control commands
----------------

A write of 1 or 2 to ``COMMAND`` starts a command on ``KEY_LOW``,
``KEY_HIGH`` and ``ENTRY``. These cannot change while it runs, because its
own write has not been acknowledged. The command engine hashes the key four
ways with the H3 masks and loads the control input register. ``INJECT``
applies to the pipe it names, in the broadcast copy of the command's first
grant, and its armed bit clears at that grant. A replay never carries an
error.

In f+10 the engine reads the registered ``sts_applied`` and ``sts_recovery``
of the broadcast of f. A recovery delete that lands after the command can
undo it (a DELETE_KEY raised by an earlier learn of the same key, or a
second DELETE_BUCKET of the bucket it wrote), so the command ends as done or
table full only when no recovery is left anywhere. In f+10 that means no
partition showed ``sts_recovery`` in f+9, no pipe's input or check register
holds a recovery delete, and the grant of f+8 was not a recovery delete.
This check is stronger than needed, since it does not compare keys or
buckets, and a recovery elsewhere in the block costs the command a replay.

.. list-table::
   :header-rows: 1

   * - partitions report, in f+10
     - first attempt
     - replay
   * - all four applied, no recovery left
     - ends, result 0 (done)
     - ends, result 0
   * - insert not applied in all four, no recovery left
     - ends, result 1 (table full)
     - ends, result 1
   * - anything else
     - replay
     - ends, result 2 (failed)

A partition that cannot apply a broadcast because of an uncorrectable bucket
raises ``sts_recovery`` in f+9 at the latest, and keeps it until the spine
has taken its last recovery delete. A full drop raises none, which is how
the spine tells the two apart. The replay enters the control input register
at once and waits under the recovery hold, so it is broadcast only after
every recovery delete has been granted, and its read follows their writes.
When the command ends, ``STATUS`` bits 3:2 take the result and the
``COMMAND`` write is acknowledged without ``mgmt_error``.

Resets
------

``rst_n`` asserts the two-flop reset synchronizer at once and is released
through it. Five flip-flops of equal depth follow the synchronizer: one for
each partition's ``rst_n`` and one for the spine's own registers, which all
reset synchronously. The frame counter restarts from the release, so the
first ``wb_frame`` comes seven cycles after the spine leaves reset. The spine
grants nothing until all four partitions show ``sts_ready``.

``rst_mgmt_n`` has its own synchronizer on ``clk_mgmt`` and resets only the
management side of the crossing.

.. list-table::
   :header-rows: 1

   * - reset alone
     - cleared
     - goes on
   * - ``rst_n``
     - partitions, requests, the command in progress, ``KEY_LOW`` to
       ``INJECT``, ``STATUS`` result, counters, core side of the crossing
     - management side; an access in progress ends with ``mgmt_error``
   * - ``rst_mgmt_n``
     - management side of the crossing, ``mgmt_ack``, ``mgmt_rdata``,
       ``mgmt_error``
     - everything in the core, including a command in progress, whose
       acknowledge the core then discards

Management crossing
-------------------

Every register, ``KEY_LOW`` to ``INJECT`` included, lives in the core
domain, and every access crosses. The management side is a small state
machine on ``clk_mgmt``. The core side performs the access.

- The management side captures ``mgmt_write``, ``mgmt_addr`` and
  ``mgmt_wdata`` in registers without reset, and raises its request at the
  same edge. The core samples these registers only in the cycle after its
  synchronized request rises, by then settled (their paths carry a maximum
  delay of one core period).
- The core answers by loading its response register (read data and error)
  and raising its acknowledge at the same edge. The management side copies
  the response into ``mgmt_rdata`` and ``mgmt_error`` after its synchronized
  acknowledge rises, raises ``mgmt_ack``, and drops its request.
- The core holds acknowledge and response while its synchronized request is
  high and clears both when it is low. It raises no acknowledge for a
  request that fell while the core was working on it.
- Request, acknowledge, core busy and each domain's reset cross through
  ``fdb_sync``. No data bit is synchronized on its own.

The management side raises a request only when its synchronized acknowledge
and core-busy levels have both been low for two consecutive cycles. After a
one-cycle ``rst_mgmt_n`` the first synchronized sample can still show the
core idle before it saw the cut-off request, and the second cannot.

If the synchronized core reset is asserted while a request waits, or when a
request arrives, the management side ends the access at once with
``mgmt_error`` and zero read data. A core leaving reset waits 32 cycles, then treats a
synchronized request that is still high as cut off and answers it with
``mgmt_error``, so a core reset too short for the management side to see
also ends the access with an error. The response register has no reset and
does not change in those 32 cycles, which is longer than the management side
takes to see the old acknowledge fall, so a copy in progress is never
mixed.

Synchronizer MTBF
-----------------

Each synchronizer is two flops on the receiving clock (``fdb_sync``, and
``fdb_reset_sync`` for the resets). The first flop has one period to resolve,
less its own clock-to-output and the second flop's setup, and the mean time
between failures of each is estimated as::

    MTBF = exp(t_r / tau) / (T0 x f_clk x f_data)

ASAP7's Liberty has no metastability data, so tau and T0 are assumptions:
tau = 10 ps and T0 = 20 ps, generic figures for a fast flop in a 7 nm-class
process. The synchronizers' cells (DFFHQNx1, and DFFASRHQNx1 for the resets)
take at most 100 ps from clock to output and 25 ps of setup in the SS
Liberty, at 20 to 40 ps of clock slew and a light load, so t_r is the period
less 125 ps. An access raises and drops the request once, and the next one
cannot start before the acknowledge has crossed high and low again, which
takes at least six management cycles. An f_data of 50 M changes a second
therefore covers the request, acknowledge and busy levels. The resets are
taken as one change a second.

.. list-table::
   :header-rows: 1

   * - synchronizers
     - clock
     - f_data
     - t_r, MTBF at 0.888 ns (1.125 GHz)
     - t_r, MTBF at 0.800 ns (1.25 GHz)
   * - request into the core (``u_request_sync``)
     - ``clk``
     - 50 M/s
     - 763 ps, 4 x 10^19 years
     - 675 ps, 5 x 10^15 years
   * - core reset (``u_reset``), management reset into the core
       (``u_management_up_sync``)
     - ``clk``
     - 1/s
     - 763 ps, 2 x 10^27 years
     - 675 ps, 3 x 10^23 years
   * - acknowledge, busy, core reset and management reset on the
       management side
     - ``clk_mgmt``
     - 50 M/s
     - 9,875 ps, over 10^400 years
     - 9,875 ps, over 10^400 years

These are estimates. The value of tau grows as the supply falls, and at SS
(0.63 V) it may well exceed the assumed 10 ps. The request synchronizer
keeps an MTBF of 1,000 years while tau stays below 20 ps at 0.888 ns and
17.7 ps at 0.800 ns. The sign-off reads 752 ps of setup slack between the two
flops of ``u_request_sync`` at SS and 0.888 ns (run top-16), after the 25 ps
of uncertainty and the derates, which agrees with the t_r above.

Registers and counters
----------------------

The register map is that of the interface note. A write to a read-only
register ends with ``mgmt_error`` and no effect, and ``COMMAND`` reads as 0.
``STATUS`` bit 1 is high only while a command runs.

.. list-table::
   :header-rows: 1

   * - counter
     - increments on
   * - ``PIPE_COUNT`` k = 0 to 3
     - the registered ``sts_corrected``, ``sts_uncorrectable``,
       ``sts_lookup_dropped`` or ``sts_learn_dropped`` of pipe N; k = 3
       also counts pipe N's learns and moves dropped by the recovery hold,
       two cycles after the drop
   * - ``LEARN_COUNT``
     - a grant of a learn or a move
   * - ``DELETE_COUNT``
     - a grant of a delete, recovery or control, replays included
   * - ``DUPLICATE_COUNT``
     - each learn or move dropped in the spine (up to four in a cycle,
       counted two cycles after the drop)
   * - ``FULL_COUNT``
     - a learn or move that some partition did not apply while it showed no
       ``sts_recovery``, read in phase 2 from the status of the write of
       ten cycles before (at most one a frame)

A control insert counts in neither ``LEARN_COUNT`` nor ``DELETE_COUNT``.

Implementation notes
--------------------

- Registers that load on an enable sit behind ``fdb_clock_gate`` with
  ``scan_en`` as test enable. Those with a reset value take the enable OR
  the reset as gate enable. Data registers of the input, check and history
  stages, and the crossing's field and response registers, have no reset.
- Scan chain 16 (spine, ``clk``) and chain 17 (``clk_mgmt``) are stitched
  after synthesis. Their outputs are tied low in the RTL.
- The spine always works on four sub-tables. A partition built with three
  reports the fourth bucket as full, so the pick never chooses it.
