Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan added the
cases S1 to S3, and the protocol models added M1 to M4. Each row gives the failing case, its severity, the fix that
went into the plan and the RTL, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A move of a station whose other three buckets are full reports full
       occupancy, and the spine drops it as a full table, so destination
       lookups keep the old port.
     - high
     - A move carries the sub-table that hit (``lrn_table``), updates in
       place there and counts as no change in occupancy.
     - bench run ``test=learning`` (move among four full buckets); pipeline
       model
   * - R2
     - A control insert fills a learn's preferred bucket between the learn's
       read and its write, and the learn is lost or overwrites an entry.
     - medium
     - The spine's sub-table is a preference. A full preferred bucket falls
       back to the least-loaded of the key's four (leftmost on ties), alike
       in every pipe; only four full buckets drop the learn.
     - bench run ``test=learning`` (control insert fills the preferred bucket
       at ten offsets); pipeline model
   * - R3
     - An eight-frame duplicate history drops a relearn after a control
       delete, and a static insert right after a learn of the same key.
     - medium
     - No long history. A learn is dropped only against a waiting request of
       the same key or a write of that key that lands after its read.
       Control commands, recovery deletes and moves are never dropped as
       duplicates.
     - bench run ``test=learning`` (learn, delete, relearn; static insert
       after a learn)
   * - R4
     - A request older than the history misses a write into its bucket, and
       the spine inserts into a full bucket.
     - medium
     - The partition corrects queued occupancies as writes land, and the
       spine adds only the grants still in flight.
     - bench runs ``test=workload`` and ``test=mix`` with all pipes
       saturated; ``test=placement`` (adds, removes and bucket clears that
       land as a learn of any pipe enters the queue, waits in a place or
       leaves one, and a learn read before a control insert into its bucket
       lands); pipeline model
   * - R5
     - A recovery delete is dropped as a duplicate, or skipped by the pipe
       whose read is unreadable, and one copy keeps a deleted key.
     - high
     - DELETE_BUCKET clears whatever its read returned; unreadable
       non-target buckets raise their own DELETE_BUCKET; a pipe that cannot
       decide writes nothing and raises DELETE_BUCKET and DELETE_KEY;
       recovery deletes are never dropped.
     - bench run ``test=errors``; both models
   * - R6
     - A management reset during a waiting command makes the next request
       take the old acknowledge; a core reset during a read returns mixed
       data.
     - high
     - Each side sees the other's reset as a synchronized level; no new
       request until the acknowledge is low and the core is idle; a
       transfer cut by a core reset ends with ``mgmt_error``.
     - bench run ``test=resets``
   * - R7
     - A control insert is acknowledged, then undone by another pipe's
       recovery delete, and software is never told.
     - medium
     - Each partition reports whether it applied each broadcast; a command
       ends only when all four applied it, is replayed once after recovery,
       and ends as failed otherwise.
     - bench run ``test=errors``; message model
   * - R8
     - Gated registers with a synchronous reset never see the reset,
       because their gated clock does not tick during it.
     - medium
     - A gated register with a reset value uses enable OR reset as its gate
       enable.
     - ``make fourstate``; the sign-off's gate-level runs from random
       starts
   * - R9
     - At 94 x 132 um the key-pair channels and the band do not fit.
     - high
     - Utilisation counts the placeable core; about 99 x 138 um; no
       corrected key words registered; one write bus per pair.
     - region budget in the plan; run records ``fdb_table-02`` and
       ``fdb_table-03``
   * - R10
     - A one-cycle check with an eight-entry history is 16 levels deep, and
       the learn path has no spare stage.
     - high
     - Partitions drop their own duplicates; the spine's two stages do
       only peer compares and in-flight correction, then pick and grant.
     - bench run ``test=learn_latency``; spine timing in the top's run
       records
   * - R11
     - The spine is 22 um wide and its learn path cannot sit beside the
       partitions' spine pins.
     - medium
     - Spine about 48 um wide, learn path at the south end.
     - run record ``fdb_top-01``
   * - S1
     - A second DELETE_BUCKET, raised by a read just before the first one's
       clear, clears the bucket again after a static control insert was
       acknowledged in it.
     - high
     - A partition discards a DELETE_BUCKET whose read preceded a clear of
       that bucket that it has already received; control commands wait
       while recovery deletes are waiting anywhere.
     - bench run ``test=errors``; message model
   * - S2
     - A learn raised because a bucket is unreadable in one pipe writes a
       second copy of the key there, while the other pipes update the
       first; the bucket's clear then leaves the copies different.
     - high
     - An INSERT that does not find its key while any of the key's buckets
       is unreadable also raises DELETE_KEY and reports not applied.
     - bench run ``test=errors``; message model
   * - S3
     - A burst of moves fills the learn queue, and a recovery delete raised
       then has no place; the control command waiting for it never ends.
     - high
     - A full queue drops and counts learns and moves; recovery deletes
       have places of their own; ``sts_recovery`` holds control commands.
     - bench runs ``test=errors`` (failover of 48 stations with a recovery
       delete) and ``test=capacity`` (queue overflow); pipeline model
   * - M1
     - The protocol model: a learn that one pipe cannot apply raises a
       DELETE_KEY, a control insert of the same key ends "done" in between,
       and the late DELETE_KEY removes the acknowledged static entry.
     - high
     - A command ends only when no recovery is waiting or in flight, and is
       replayed otherwise.
     - bench run ``test=model_cases``; message model
   * - M2
     - The protocol model: a learn granted while a failed insert leaves one
       bucket's occupancy different between copies is placed differently
       in different pipes.
     - high
     - Learns and moves are held during recovery; the pipe that failed
       deletes the key of the next write that placed a new entry.
     - bench run ``test=model_cases``; message model
   * - M3
     - The protocol model: a held learn blocks its own pipe's recovery
       deletes, since a pipe holds one request in the spine, and nothing is
       granted again.
     - high
     - A held learn is dropped and counted while its own pipe recovers.
     - bench run ``test=model_cases``; message model
   * - M4
     - The protocol model: a control insert in flight is charged to all
       four buckets, and the spine drops a learn as full beside free
       places.
     - medium
     - The spine never drops a learn as full; each partition decides from
       its own read.
     - bench run ``test=model_cases``; pipeline model
   * - S4
     - The management side synchronizes the core's busy level, which was a
       decode of the core's state. On the change from command to
       acknowledge three state bits change at once, and the decode can
       pass through idle, so the management side may see the core quiet
       for one sample.
     - medium
     - The busy level comes from a register (reset high), one core cycle
       after the state.
     - crossings check of the top's sign-off (the level now has a single
       register source); bench run ``test=registers``
   * - S5
     - The bench's mutants showed that a move which the spine took before
       another pipe's insert of the same key landed is broadcast again,
       while the interface said such a move is dropped.
     - low
     - None in the design: the move rewrites the entry with the port that
       it carries, and ``LEARN_COUNT`` counts it. The interface says so now.
     - bench run ``test=learning`` (timed moves against an insert)
   * - S6
     - Surviving mutant 26 of the partition's draw: two recovery deletes
       raised in one cycle both read as oldest when one of them takes
       reserved place 3, so their DELETE_BUCKET is dropped without a count.
       It takes five or six recovery deletes in one pipe within ten cycles.
     - low
     - None in the design, which gives the DELETE_BUCKET of the pair the
       older age. With the mutant, the DELETE_KEY's read raises the bucket
       again a frame late, so a learn that the recovery should hold meets
       the unreadable bucket and is deleted.
     - bench run ``test=placement`` (the pair in reserved place 0, 1 or 2 and
       place 3, then a learn into the pair's bucket)
   * - S7
     - A core reset pulse of 2 cycles (``rst_n`` low for 2 cycles) in the
       middle of lookup traffic made the top-level testbench fail on release
       1.0's RTL, because a lookup accepted in the cycles after ``rst_n``
       fell gave no result. The case was tried to catch surviving mutant 108
       of the top's draw, which leaves a copy's lookup slot register out of
       the core reset.
     - high
     - The RTL was at fault. Release 1.1 gives every accepted lookup its
       result across a core reset, as a miss where the reset cut it off,
       and lowers ``lkp_ready`` from the first cycle in which the partition
       is in reset ("Nunivak-FDB interface, Resets").
     - bench run ``test=reset_rule`` (pulses of 1, 2, 3, 4 and 300 cycles at
       every frame phase, and one during the clear), which fails on release
       1.0's RTL
   * - S8
     - With release 1.1 the result valid bits take no reset, so ``res_valid``
       is unknown after power-up until cycle 9 of the reset. The four-state
       run checked it from the ninth clock edge on and drove the lookup
       inputs unknown from the cycle in which ``rst_n`` fell, so it reported
       it at power-up and eight cycles after its mid-run core reset.
     - low
     - The run checks ``res_valid`` from cycle 9 of the power-up reset on, as
       "Nunivak-FDB interface, Resets" gives it, and then in every cycle,
       through the later core reset too, where it used to pause for eight
       cycles. The lookup inputs stay known until ``lkp_ready`` has fallen.
       This is not a weakening: power-up loses only the three cycles that
       the interface leaves unknown, and cycles 0 to 7 of the later reset,
       which were not checked before, now are.
     - ``make fourstate``; ``make fourstate-bad``

Release 1.1 change
------------------

The two rules of release 1.1 ("Nunivak-FDB interface", Resets and Errors and
recovery) and the RTL behind them were reviewed in the same way before the
layout work, with small simulations of each case. No fault was found in normal
use. Cycle numbers follow the note's Resets section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A second reset falls in cycle 5 of a first one with P = 1, during
       the clear. ``res_valid`` is high in the second reset's cycles 0 to
       2, because the first reset's lookups are still answered through its
       own cycle 8. The note said that such a reset finds no lookup in
       flight.
     - medium
     - The note now says that the earlier reset's results of its cycles 2 to
       8 still leave in those cycles, as misses. The RTL is right.
     - bench run ``test=reset_rule`` (a pulse during the clear of another)
   * - V2
     - After a core reset shorter than 12 cycles the management side never
       sees the core in reset, so a read raised just after it reaches the
       core during its 32-cycle flush and ends with ``mgmt_error`` (7 of 8
       ``clk_mgmt`` phases at P = 1). The note said that an access in the
       first cycle after the reset is performed.
     - medium
     - The note now limits that rule to pulses of 12 cycles or more and says
       that an access raised until about cycle P+34 after a shorter one ends
       with ``mgmt_error``. Listed as a weakness of the block.
     - review simulation only; no bench run
   * - V3
     - Lookups accepted in cycles -6 to -4 are decided before the reset cuts
       ``slot_lookup``, so at the partition's pins they can raise a learn
       request in cycles 0 and 1 and status events. The note said that no
       learn is raised for them.
     - medium
     - The note now says so. The spine is in reset from cycle 1 and discards
       them, so nothing reaches the block's ports or the table.
     - bench run ``test=reset_rule`` (no broadcast and no table entry of a
       cut-off lookup; learns at the partition's pins only from cycles -6 to
       -4, in cycles 0 and 1)
   * - V4
     - The note said that every part of the core enters and leaves reset in
       the same cycle; the spine's registers are cleared one cycle before
       the partitions'.
     - low
     - The note gives both.
     - bench run ``test=reset_rule`` (the partitions' ``rst_n`` pins)
   * - V5
     - The note called P = 1 the shortest pulse and then described P = 0.
     - low
     - The table holds for P of 0 or more; the shortest pulse is the
       synchronizer's minimum reset width.
     - review simulation at P = 0; the bench does not drive P = 0
   * - V6
     - A read whose acknowledge was in the management side's synchronizer
       when a P = 1 reset fell ends as performed; "already reached the
       management side" had no bound.
     - low
     - The note bounds it: ``mgmt_ack`` up to two ``clk_mgmt`` edges after
       the reset.
     - review simulation only
   * - V7
     - The count wording said that a learn adds an entry, which does not hold
       for a write that rewrites a present key, and that the spine counts a
       write by its entry, where it charges a control insert to all four
       buckets and a delete to none.
     - low
     - The note states the count by write kind and the spine's charge.
     - bench run ``test=occupancy``; pipeline model
   * - V8
     - Lookups presented while the partition is in reset are not counted as
       dropped, and after a scan load ``res_valid`` follows what the load
       left until cycle 9 of the next reset.
     - low
     - The note states both.
     - not covered by a bench run

Release 2.0 speed grade
-----------------------

The plan for 1.25 GHz was reviewed before the RTL work. Each row gives the
finding, what release 2.0 did, and what shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Registering the learn queue's compares before the ``lrn_`` bypass puts
       an empty-queue learn on ``lrn_`` at t+7, and a lookup that reads at
       phase 7 then misses its broadcast slot (write at t+25).
     - high
     - No stage added. The compares are made a cycle ahead on the slot of
       t+4 and applied at the same edge; the bypass stays one cycle.
     - bench run ``test=learn_latency`` (23 cycles); pipeline model;
       ``make queue-lockstep``
   * - F2
     - A re-implementation from ``rtl/`` would rebuild release 1.0's
       function, since release 1.1's modules stood in ``eco/``.
     - high
     - The two modules moved into ``rtl/``; the ECO stage and the frozen
       check retired.
     - bench runs ``test=reset_rule`` and ``test=occupancy`` at 0.800 ns
   * - F3
     - Counting a broadcast a cycle early in the partition double-counts it
       in the spine's in-flight window.
     - medium
     - The edges at which the places and ``lrn_occ`` take a write are
       unchanged, and the spine is unchanged.
     - pipeline model; bench run ``test=placement``; ``make queue-lockstep``
   * - F4
     - Nothing held the 0.800 ns target, so a slower constraint set could
       have signed off with nothing open.
     - medium
     - ``target_ns`` of ``clk`` is 0.800 in both design descriptions; the
       crossing and reset bounds are 800 ps; the README states that 2.0 is
       not signed off while the ``plants`` run fails.
     - the sign-off's sdc check
   * - F5
     - The endpoint classes were counted at 128 ps, not at the 88 ps that
       the shorter period takes.
     - medium
     - Recounted at 88 ps and at 800 ps; the RTL work went to the learn
       queue, and L2 to L5 were left to placement.
     - runs/fdb_table-12-grade-baseline.rst

Release 2.1 recovery deletes
----------------------------

The rule of one broadcast DELETE_BUCKET per bad bucket was reviewed before
the RTL work. Each row gives the finding, what release 2.1 did, and what
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A DELETE_BUCKET held at a pipe's ``lrn_`` pins while its pipe's
       spine entry waits for up to four grants outlasts history A and B, so
       it is broadcast a second time after the first has landed.
     - medium
     - Each pipe keeps a stale flag, set when an identical DELETE_BUCKET
       lands while its request waits at the pins, and the take passes it to
       the input stage, which discards the request.
     - recovery model (``PIN_RECORD`` false fails); bench run
       ``test=recovery_window``
   * - G2
     - The grant history held no kind or sub-table, so a DELETE_BUCKET could
       match another sub-table's bucket of the same index, or a DELETE_KEY
       of the all-zero key.
     - medium
     - A and B hold the kind and the sub-table, and the compare uses kind,
       sub-table and bucket.
     - recovery model (``HISTORY_KIND`` false fails); bench run
       ``test=recovery_window``

Release 2.2 spare cells and the budget miss
-------------------------------------------

The spare-cell set and the fix of release 2.1's budget miss were reviewed
before the layout work. Each row gives the finding, what release 2.2 did,
and what shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A spare flip-flop with a tied clock is an unclocked register, which
       the timing checks reject at both levels.
     - high
     - The spare flip-flops take the ungated clock root of ``clk`` before
       the tree, with D tied; the tree gives them leaves.
     - the final step's spare check (clock back to the port through buffers
       and inverter pairs); the sign-off's clocks and constrained checks;
       the spare lists' clock leaves
   * - H2
     - Spare scan flip-flops off the chains stop the stitcher and break the
       scan checks.
     - high
     - Their scan enable is connected and the stitcher chains them like
       every scan flip-flop.
     - ``make scan-shift`` (46 spares on the partition's chains, 76 on the
       top's); the floorplan check's chained-flop count
   * - H3
     - The first list of sites left the destination-pair channels and the
       port-buffer strips, and cells 38 um and 70 um from a site.
     - high
     - Clusters in each destination-pair channel and in both port-buffer
       strips; none in the band passage's blockage.
     - ``make spare-coverage`` at both levels, and ``make
       spare-coverage-bad``, which removes a cluster and fails
   * - H4
     - An earlier clock at the outer copies raises every input's figure at
       SS and is bounded by ``rst_n``'s 174.0 of 200 ps.
     - medium
     - The clock was left; the top's hold repair pads a partition input
       only within its budget.
     - ``make flat-timing``: every group within its budget, reset inputs at
       110.7 ps at most (run top-32)
   * - H5
     - Spares cannot be counted apart in every figure.
     - low
     - The project's counts, SLVT share, floorplan check, scan trace and
       power breakdown give them apart; the README gives the spares' count
       and power beside the sign-off's figures.
     - ``make slvt-top``, ``make check-floorplan``, ``scripts/power_breakdown.py``

Release 2.4 bench
-----------------

The plan for the stronger bench on the 2.3 design was reviewed in the same way.

.. list-table::
   :header-rows: 1

   * - item
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - A flag set one cycle late gives the same outcome table with every report moved by one cycle,
       and the interface gives no synchronizer depth from which the bench could place the read.
     - high
     - A relative check: a planted report swept across a ``PIPE_COUNT`` read and a ``STATUS`` read
       from the same idle port and ``clk_mgmt`` phase; both must change at the same step.
     - ``flag_relative`` in the ``registers`` run; ``make flag-mistakes`` (the late copy fails the
       sign-off's bench)
   * - K2
     - A first synchronizer stage without reset releases the management side one edge early, which
       changes only a latency that the interface does not fix.
     - high
     - A third answer: a latency or order the interface leaves free, listed with that reason; the
       interface now says the latency is not fixed.
     - resets guard (measured: 7th rising edge, 6th with the change); record fdb_top 13
   * - K3
     - A scrub write-back in another mode reads clean afterwards, and a command's index bit shows only
       when earlier sub-tables are full.
     - medium
     - Errors planted in buckets with one and two live entries, then lookups; the command's index
       checked through the spine's charge of a control insert, since no partition reads it.
     - tables guard in the ``codes`` run
   * - K4
     - A bar on each extra draw measures the draw, since a draw of 30 often holds five mutants no
       test can catch.
     - medium
     - The bar stays on the sign-off's own draw; seeds 2 to 6 are judged pooled, each also given
       net of argued survivors.
     - records fdb_top 13 and fdb_table 18
   * - K5
     - The bad-write and saturation arms of the occupancy update cannot be reached by keys alone.
     - medium
     - Listed as expected arguments; one directed case per call site for the add and remove arms.
       The bad-write arm turned out visible at the ports (decide guard), so its argument was
       withdrawn.
     - occupancy and decide guards
