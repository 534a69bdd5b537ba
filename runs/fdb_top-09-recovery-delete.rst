Both levels 09: one recovery delete per bad bucket (release 2.1)
=================================================================

Release 2.0 was laid out and timed at 0.800 ns, but the testbench's ``plants`` run failed at exactly
that period, on 1.1's RTL too, and with it the sign-off's gate-level runs, coverage and mutants::

    ERROR cycle 65752: destination word 800040 of sub-table 3 bucket 37: register 0021 reads
    00000027, expected 00000026 under mask ffffffff

Pipe 0's lookup of the planted double-bit word raised DELETE_BUCKET (sub-table 3, bucket 37) in cycle
65566, and the request left the queue for the ``lrn_`` pins. The scrub read the same bucket in the
next maintenance slot and raised it again in cycle 65568. The partition discards such a repeat only
in its read pipeline and reserved places, and the spine merged two identical DELETE_BUCKETs only when
both waited at one grant, so both were broadcast. Any lookup or scrub read of a bad bucket in that
window does the same at either clock; 0.888 ns only kept the bench's second read out of it.

RTL change
----------

The change is confined to the spine, and the partition's synthesized netlist is byte-equal to
release 2.0's, so its database (run table-52) stands.

- The grant history registers A and B also hold the request kind and the sub-table. A recovery
  DELETE_BUCKET in the input stage is dropped when A, or B in phases 0 and 1, is a DELETE_BUCKET of
  the same sub-table and bucket, which covers takes up to the landing cycle. The drop is a merge and
  is not counted.
- A request held at a pipe's pins can outlast A and B while its pipe's spine entry waits for other
  requesters. Each pipe keeps a stale flag, set in phase 1 (B's last cycle) when B is a DELETE_BUCKET
  identical to the request that waited at the pins in the cycle before, read from a register copy of
  the pins so that the pins' paths gain nothing. The take passes the flag to the input stage, where
  it drops the request.
- The first RTL counted the cycle after a take as waiting, where the pins still show the request
  taken. The learn-protocol model's recovery case (variant ``RECORD_AFTER_TAKE``) showed that the
  next request, a DELETE_BUCKET of another bucket, would then be discarded, and the flag now starts
  a cycle later.

Checks
------

- ``make model``: the new recovery model (4,098,679 states, 61 s) passes with the other two, and
  ``make model-bad`` finds the error in all five bad variants, release 2.0's rule among them
  (doc/model.rst).
- Bench run ``recovery_window``: 242 trials put a second read of a bad bucket (a lookup of the same
  or another pipe, then the scrub) in every cycle from the first read to 17 cycles past the
  landing, alone, with other pipes' recovery deletes waiting and with a bad bucket of the same index
  in another sub-table, then plant new errors after the landing. It fails on release 2.0's RTL and
  passes on 2.1 at 0.800 and 0.888 ns::

      ERROR cycle 10865: recovery window, alone, pipe 0 reads again 3 cycles after (sub-table 1
      bucket 54): DELETE_COUNT rose by 2, expected 1 for the bad buckets

  Its clear and new-error checks cannot fail on 2.0, which never drops a delete; a bad-input
  plusarg (``+window_bad=``) shows each of them failing. The sign-off runs it after the ``errors``
  run, since the sign-off takes twelve entries at most.
- ``make sim`` passes all 16 runs at 0.800 and at 0.888 ns.
- ``make plants-sweep`` runs ``plants`` at 111 core periods from 0.690 to 0.910 ns in steps of 2 ps,
  the finest that the bench's 1 ps half-periods resolve. The bench prints, under a plusarg, the time
  from the last rising edge of ``clk_mgmt`` to the core edge of the failing site's request. It grows
  about 40 ps per ps of period, since the bench meets ``clk_mgmt`` at every register access, so a
  sweep near 0.800 ns alone (4.1 to 6.9 ns from 0.790 to 0.810) would not cover the 10 ns. The 111
  points fill all 20 bins of 0.5 ns, with a largest gap of 0.505 ns, below one core period.

.. list-table:: make plants-sweep
   :header-rows: 1

   * - RTL
     - failing points
     - cause
   * - release 2.0
     - 0.692, 0.696, 0.764, 0.800 ns; 0.702, 0.704, 0.772 ns
     - double DELETE_BUCKET; plant erased
   * - release 2.1
     - 0.702, 0.704, 0.772 ns
     - plant erased

At the last three points the lookup reads the planted word without error, because the scrub had
read that bucket just before the plant and its write-back, 2.1 to 2.3 ns after the plant, rewrites
the old word. The locked run plants and reads at once, so this is the run's own race, and no RTL
change removes it. The target fails and stays in, listed as a miss in signoff/pending.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - flat setup / hold (ps)
     - finding
   * - top-21
     - 2.1 spine, 2.0 scripts
     - +51.5 / +9.7
     - not run
     - cells 11,786 against 11,127, from the pin copies
   * - top-22
     - hold repair spares the port chains
     - +52.7 / +9.8
     - +42.4 / +9.8
     - ``u_pipe3`` clocks 32.2 ps before the top's mean (window 30)
   * - top-23
     - a buffer at each partition's clock pin
     - +55.6 / +9.8
     - +42.4 / +9.8
     - offsets -6.5 to +6.4 ps; every port group in budget
   * - top-24
     - stale flag from the cycle after a take
     - +51.5 / +5.5
     - +42.4 / +5.5
     - offsets +2.9 to +12.0 ps; the 2.1 database

The south outputs needed up to 563.2 ps outside the partition in run top-18, against a budget of 540
ps. The flat paths showed the time in the top's hold buffers, not in the clock::

    536.8 v u_pipe2/_16547_/Y (INVx1)          partition pin
    569.2 v output3332/Y (BUFx2_R)    32.2     port buffer
    608.8 v hold4348/Y  (BUFx4_R)     39.5
    638.9 v hold3829/Y  (BUFx2_R)     30.0
    667.8 v hold4585/Y  (BUFx2_R)     28.9
    708.2 v hold4586/Y  (BUFx2_R)     40.4
    709.0 v pipe2_res_dest[1] (out)            slack 75.7, outside 563.2

Hold repair with a positive margin also pads ends that already meet it, and before the ECO stage
the result ports met hold by 12.7 to 26.1 ps at FF. The top's hold repair now leaves out each chain
of single-input cells from a partition pin to an output port whose port meets the margin, found from
the netlist's structure (``repair_hold_sparing_outputs`` in the top's flow library). On release
2.0's netlist that alone took the south outputs to 466.3 ps at most. With the 2.1 spine the
partitions' registers then clocked 21.5 to 32.2 ps before the top's mean after routing, so one
buffer now drives each partition's clock pin. In run top-24 every port group lies within its budget
in every context (south outputs 442.1 ps at most, reset 189.9 against 200).

The 2.1 databases at 0.888 ns (``make grade-table`` and ``make grade-flat GRADE_PS=888``, on run
top-24, whose partition is table-52): +130.4 ps in the partition, +130.4 ps setup and +5.5 ps hold
flat, all 38,472 endpoints met, and shift mode met. These figures rest on the SRAMs' typical-only model and are
estimates.
