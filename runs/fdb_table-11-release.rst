Both levels 11: release 1.1
===========================

Release 1.1 is commit 8ec2a68 (tag ``v1.1``). The release run cloned it into a new folder with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release``. That rebuilt release 1.0's routed
databases of both levels from the frozen RTL and scripts, applied the ECO (``patch-table``,
``patch-views-table``, ``patch-top``), and ran the sign-off command with its release bars on the
partition (run table-50) and then on the top (run top-16), followed by the project's own checks.
``make handoff`` and ``make handoff-bad`` followed in the same checkout. The sign-off part took
1,396 s and exited 0, and both hand-off targets exited 0. ``make ci`` on a second clean checkout of
the same commit, through ``.ci/run`` with an empty HOME, passed 13 of 13 steps in 770 s.

Lines from the run::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdb_table: 31 passed; not applicable: antenna, levels, faults
    patch-top: build/fdb_top/patch.def equals build/fdb_top/final.def
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FOURSTATE PASS: 3136 core and 3095 management samples checked, no unknown control output
    SCAN SHIFT PASS (fdb_top, patch.v): 18 chains of up to 2719 flops, 2919 shifts, every bit out as shifted in
    SLVT share: 4.3% of 90193 cells, within the limit of 28%
    PASS flat-timing
    handoff: 21 files in build/handoff, commit 8ec2a6868a62
    handoff check: PASS, 21 files of commit 8ec2a6868a62 in build/handoff
    handoff-bad: both bad packages failed the check, as they must

Both reports carry ``"release": true``, and both levels passed the comparison with runs/signoff.csv,
which the recorded run at df1d246 (table-49, top-15) had written. The DEFs of release 1.0's stages
and of the ECO stages, the ECO partition's netlist and wires are byte-equal to those of runs table-48
and table-49, so the figures of the README, the budget record and the pictures stand. The top has no
[frozen] table; the byte comparison above stands in for it. The command does not judge the start
utilisation of the partition, so the one row of signoff/pending does not enter these verdicts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (table-15, top-12)
     - release 1.1 (table-50, top-16)
   * - partition setup / hold (ps)
     - +73.1 / +8.1
     - +40.2 / +7.7
   * - top setup / hold (ps)
     - +115.1 / +7.9
     - +115.1 / +7.9
   * - flat setup / hold (ps)
     - +45.6 / +8.0
     - +16.3 / +8.0
   * - partition mutants caught, all and control
     - 96.7% of 30, 90% of 20
     - 93.3% of 30, 85% of 20
   * - top mutants caught, all and control
     - 93.3% of 30, 80% of 20
     - 93.3% of 30, 90% of 20
   * - standard cells, whole block
     - 89,457
     - 90,193

The mutant draws differ between the releases, because the draw follows the RTL's text; the release
notes ("Nunivak-FDB releases", Release 1.1) map each survivor of 1.0 to its number in 1.1's draw.
Not run here: ``make model`` (outside CI; both models passed at f6b8e7f) and a re-implementation of
either level from the ECO's RTL.
