r25: release 1.4 from a clean checkout, the released layouts and CI
===================================================================

Three runs on commit cc2a502, whose code is release 1.4's (37fdfc9, with the
record rows of 7326d6b), side by side on this machine:

- ``make signoff SIGNOFF_RELEASE_REVISIONS="fast dual_fast contrib
  dual_contrib"`` in a fresh clone beside the working tree, with an empty
  build folder and an empty HOME, as one command (8 threads, 8 sign-off
  cores): release 1.0's base, release 1.2's three revisions, the grade's two
  and the derivative's two, each laid out from synthesis to GDS with its
  views, signed off whole, and checked by its own steps; then the abstracts.
  The grade's and the derivative's revisions were held to the release bars
  (``--release``); release 1.2's three carry their listed goals and ran
  without them.
- ``make rebuild-released`` in the working tree (8 threads).
- CI (``bash .ci/run``) in a second fresh clone with an empty HOME.

make signoff
------------

One command, exit 0, 153.5 minutes, 112 own steps ``ok`` and none
``FAIL``:

.. code-block:: text

    == base, release 1.0
    ok    layout views
    SIGNOFF OPEN mataura_imd (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    SIGNOFF OPEN mataura_imd_dual (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    SIGNOFF PASS mataura_imd_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mataura_imd_dual_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mataura_imd_contrib: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mataura_imd_dual_contrib: 31 passed; not applicable: antenna, levels, faults
    == abstracts
    ok    check-lef-pair base base_1.0
    ok    check-lef-pair base dual
    ok    check-lef-pair base dual_metal
    ok    check-lef-pair base fast
    ok    check-lef-pair base dual_fast
    ok    check-lef-pair contrib dual_contrib

The clone stood beside the working tree, so the lock check applied and
passed in every revision (r22's clone, elsewhere, had it not applicable).
With the release bars the derivative's two passed lock, rebuilt (the built
views equal views/contrib and views/dual_contrib), goals (the die's width,
height and area, 512 cycles a CU, cells' power 29.333 and 26.595 mW) and
record (18 of 18 figures as recorded in r24); the dual passed frozen against
the clean build's derivative base. The grade's two passed the release bars
from a clean checkout for the first time (r21 used built folders). Release
1.2's three are open on their listed goals (signoff/pending), as in r17,
r20 and r22; with the lock check applied they count 30 checks passed.

Every layout of the clean build equals the release runs' bit for bit:
release 1.0's base r08's digests, release 1.2's three r17's and the grade's
two r20's (scripts/compare_released.py on the clean build folders), and the
derivative's two the DEF, GDS and netlists of r24's build. Figures of the
derivative are therefore r24's: setup at SS +16.7 and +22.4 ps, hold at FF
+6.0 and +9.9 ps.

make rebuild-released
---------------------

All nine released layouts were laid out again from this commit's flow, whose
scripts changed for the derivative (pins, macros, trunk, scan order and
stitching, floorplan settings, the tree builder's options), and compared
with their recorded digests:

.. code-block:: text

    RELEASED r08 base PASS: 4 of 4 files equal
    RELEASED r07 dual PASS: 4 of 4 files equal
    RELEASED r12 base PASS: 4 of 4 files equal
    RELEASED r13 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 base PASS: 4 of 4 files equal
    RELEASED r17 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 dual PASS: 4 of 4 files equal
    RELEASED r20 fast PASS: 4 of 4 files equal
    RELEASED r20 dual_fast PASS: 4 of 4 files equal

r20's digests were recorded from the folders that r20 signed off (the
grade's layouts, made by r19 and unchanged since). ``make
rebuild-released-bad`` fails as it must (r12 with one digest changed: 3 of
4 files equal).

CI
--

``bash .ci/run`` passed: 23 steps, none failed, 1,146 s (19.1 minutes)
while the clean ``make signoff`` ran beside it on the same machine. Step
times, from the end times of the steps' logs:

.. code-block:: text

    model-test                     8 s
    function                     209 s
    function-dual                214 s
    dual-unit                      8 s
    dual-unit-bad                  7 s
    place                         23 s
    check-placed                   1 s
    check-placed-bad               2 s
    check-floorplan                1 s
    check-floorplan-bad            1 s
    equivalence                   20 s
    early                        103 s
    scan-sim                       2 s
    scan-sim-bad                   2 s
    vt-share                       1 s
    vt-share-bad                   1 s
    sim-xcheck                     1 s
    sim-lanes                      0 s
    dual-metal-checks            295 s
    early-fast                   116 s
    place-contrib                 29 s
    check-floorplan-contrib        1 s
    early-contrib                101 s

The derivative's three steps take 131 s; the whole run stays under the 30
minutes that R33 allows. Each time is the difference between the end times
of a step's log and the one before it, to the second.

What failed or went unchecked
-----------------------------

- The record of the derivative was written by r24's runs in the working
  tree and committed before this run, whose record check compared with it;
  this run recorded nothing.
- ``make check-floorplan-bad`` (a spoiled floorplan that must fail) runs on
  release 1.2's base only, in CI. Run by hand on the derivative's placed
  base after this run, it failed as it must (9 failures: bank F1 turned
  away from its channel, dec_valid on the west edge, chain 3 cut), but it is
  not among the derivative's steps in ``make signoff`` or CI.
- CI ran beside the clean ``make signoff``, so its time (19.1 minutes) is
  that of a shared machine.
