r09: make signoff from a clean checkout, release bars, both revisions
=====================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=12`` ran once
in a fresh clone of commit 82faf46, with an empty build folder and an empty
HOME. It synthesized and laid out the base, wrote its views, ran the
sign-off command with the release bars and the own scripts, did the same for
the dual-hypothesis revision, and compared the two abstracts. It took
4,986 s (83 min) and exited 0. A CI run shared the machine for its first 31
minutes.

::

    == base
    SIGNOFF PASS mataura_imd: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults
    ok    check-floorplan  scan-sim  scan-sim-bad  sim-xcheck  sim-lanes
    ok    sim-lanes-runs  clock-report  check-views  vt-share
    == dual
    SIGNOFF PASS mataura_imd_dual: 30 passed; not applicable: lock, antenna,
    levels, faults
    ok    check-floorplan  scan-sim  scan-sim-bad  sim-xcheck  dual-sim-lanes
    ok    sim-dual  dual-unit  dual-unit-bad  clock-report  check-views  vt-share
    ok    check-lef-pair

Both verdicts carry the release bars (report.json: release true), with
nothing open and signoff/pending empty. The record check passed for both
(17 of 17 items): every main figure lies within 2% of runs/signoff.csv as
recorded by r07 and r08. The routed DEFs of both revisions are bit for bit
those of r07 and r08, and the built LEF, Liberty and integration SDCs equal
the committed views/ (the rebuilt check, and a diff).

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff.csv
     - r09 base
     - r09 dual
   * - setup slack (ps)
     - +24.3 / +27.4
     - +24.3
     - +27.4
   * - hold slack (ps)
     - +7.4 / +9.0
     - +7.4
     - +9.0
   * - power (mW)
     - 101.27 / 98.76
     - 101.27
     - 98.76
   * - cell area (um2)
     - 13,147 / 13,118
     - 13,147
     - 13,118
   * - cycles a CU
     - 512 / 512
     - 512
     - 512

The lock check had nothing to compare in the clone, which has no copy of the
specification's locked limits beside it, so it reads not applicable there.
In the working tree it passed in r07 and r08. The mutant check used the
default draw (26 of 30 and 18 of 20 in both revisions). With ``--seed 2`` on
the same commit, run separately, both revisions caught 27 of 30 and 17 of 20.
