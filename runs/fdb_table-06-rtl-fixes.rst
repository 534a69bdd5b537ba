fdb_table 06: rebuild on the fixed RTL
======================================

The first whole sign-off of the partition (table-10) failed ``rtl:registers``
with 1,296 of 3,643 registers differing from the RTL, and five registers of
the RTL (``u_decide.suspect`` among them) without a partner. The layout had
been made from the netlist synthesized before the protocol-model fixes
landed, so the RTL check compared it with newer RTL. The same run failed
``bench``, ``coverage``, ``mutants`` and ``gatesim`` on ``test=resets``: a
management access in the first cycle after a core reset ended with
``mgmt_error``.

The management side now waits four ``clk_mgmt`` cycles before it refuses a
request that finds the core in reset, and the whole partition flow was run
again from synthesis (``make final-table views-table THREADS=8``, 2 minutes
30 seconds). The sign-off followed with ``-j 8 --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - table-10
     - table-12
   * - synthesized cells
     - 14,488
     - 14,468
   * - setup slack at sign-off (ns)
     - 0.049
     - 0.046
   * - hold slack at sign-off (ns)
     - 0.010
     - 0.013
   * - rtl check
     - 1,296 registers differ
     - pass
   * - bench, coverage, gatesim
     - fail on ``test=resets``
     - pass; coverage 99.8% of lines, 98.1% of branches
   * - mutants
     - not run
     - 43% of 30 and 50% of 20 caught

Lines of the sign-off report::

    FAIL  mutants      0 of 3 items passed, 731 s
    SIGNOFF FAIL fdb_table (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, rtl

``bench``, ``coverage``, ``gatesim`` and ``rtl`` failed only on the pending
rows under which nothing failed any more; the rows were removed. The
surviving mutants lie in the learn queue's occupancy correction
(``rtl/fdb_table_queue.sv``, lines 69 to 72 and the gate at 281) and in the
key decode's uncorrectable flag (``rtl/fdb_ecc_decode.sv``, line 35). They
stay listed in ``signoff/pending`` until the bench reaches them.
