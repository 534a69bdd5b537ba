Both levels 07: clean-checkout sign-off with the die-area goal
===============================================================

We cloned commit 4521797 into a new folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition and then on the top, and then the project's own checks. The run
took 1,304 s and exited 0. This commit carries the locked die-area goal of the partition, the
committed partition views that sign-off compares with the ones just built, and the learn-queue
cases of the bench run ``test=placement``.

Lines from the run::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 428 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdb_table: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SLVT share: 3.9% of 89457 cells, within the limit of 28%
    SCAN SHIFT PASS (fdb_top, final.v): 18 chains of up to 2719 flops, 2919 shifts, every bit out as shifted in
    flat timing: func SS whole design setup 45.6 hold 24.4
    flat timing: func FF whole design setup 298.8 hold 8.0
    exit 0 after 1304 s

Both final DEFs are byte-equal to those of runs table-13 and top-10, so the layout did not change
and the pictures stand. The recorded figures equal the ones already in runs/signoff.csv, and the file
did not change. The partition's goal reads ``die_area_um2 14411 (at most 14535)``.

.. list-table::
   :header-rows: 1

   * - figure
     - table-13, top-10
     - table-14, top-11 (this run)
   * - partition setup, hold (ps)
     - +73.1, +8.1
     - +73.1, +8.1
   * - top setup, hold (ps)
     - +115.1, +7.9
     - +115.1, +7.9
   * - partition mutants caught, all and control
     - 86.7% of 30, 80% of 20
     - 96.7% of 30, 90% of 20
   * - top mutants caught, all and control
     - 86.7% of 30, 70% of 20
     - 86.7% of 30, 70% of 20
   * - partition coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - IR drop, partition and top (worst rail)
     - 0.35%, 1.70%
     - 0.35%, 1.70%

The partition's survivors are now 27, 93 and 98 of its draw, for the reasons in the README. The
top's draw, which spreads over the four copies and the spine, left ten survivors (0, 21, 29, 30, 91,
98, 100, 101, 108 and 111). Most of them change a copy's learn queue in pipes 1 to 3, where the new
cases do not reach, since they run in pipe 0 only.
