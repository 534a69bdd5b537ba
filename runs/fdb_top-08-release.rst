Both levels 08: release 1.0
============================

Release 1.0 is commit 0e31c26. The release run cloned it into a new folder with an empty build
folder and ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt both levels from synthesis to
GDS and ran the sign-off command with its release bars on the partition and then on the top,
followed by the project's own checks. ``make handoff`` and ``make handoff-bad`` followed in the same
checkout. The sign-off part took 1,781 s and exited 0, and both hand-off targets exited 0.

Lines from the run::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 625 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdb_table: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS fourstate
    PASS scan-shift
    PASS slvt-top
    PASS flat-timing
    handoff: 21 files in build/handoff, commit 0e31c26a4f84
    handoff check: PASS, 21 files of commit 0e31c26a4f84 in build/handoff
    handoff check: FAIL missing partition/fdb_table_pins_MY.txt (not in the manifest)
    handoff check: FAIL built from commit 5d0d89208389, but the checkout is at 0e31c26a4f84
    handoff-bad: both bad packages failed the check, as they must

Both reports carry ``"release": true``. A release runs every check and compares the recorded
figures, and both levels passed the comparison with runs/signoff.csv. The command does not judge the
start utilisation of the partition, so the one row of signoff/pending does not enter these verdicts;
it stays open beside them. The manifest's head::

    # commit	0e31c26a4f84b95a5bad6cecb4a3bbaf2d4b20db
    # tree	tracked files equal the commit
    # signoff fdb_table	build/signoff/fdb_table/report.json: PASS
    # signoff fdb_top	build/signoff/fdb_top/report.json: PASS

Both final DEFs are byte-equal to those of runs table-13, table-14, top-10 and top-11, so the
layout and its pictures stand. The bench gained learn-queue cases for every pipe since run top-11,
and the figures that moved are these:

.. list-table::
   :header-rows: 1

   * - figure
     - table-14, top-11 (4521797)
     - table-15, top-12 (0e31c26, release)
   * - partition mutants caught, all and control
     - 96.7% of 30, 90% of 20
     - 96.7% of 30, 90% of 20
   * - top mutants caught, all and control
     - 86.7% of 30, 70% of 20
     - 93.3% of 30, 80% of 20
   * - partition branch coverage
     - 98.8%
     - 99.4%
   * - top branch coverage
     - 96.8%
     - 97.1%

Setup, hold, power and drop are those of run table-14 and top-11: +73.1 and +8.1 ps in the
partition, +115.1 and +7.9 ps at the top, 44.4 and 180.0 mW, 0.35% and 1.70%. Flat timing read
+45.6 ps of setup at SS and +8.0 ps of hold at FF. The survivors are 27, 93 and 98 of the partition's
draw and 0, 30, 100, 101, 108 and 111 of the top's, for the reasons in "Nunivak-FDB releases",
Release 1.1.
