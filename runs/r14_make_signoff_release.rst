r14: make signoff from a clean checkout, release bars, three revisions
=====================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=14 SIGNOFF_CORES=14`` ran once
in a fresh clone of commit 4019205, with an empty build folder and an empty
HOME. It built release 1.0's base (``SPARES=0``) with its views, then for the
base with spares, the metal-only revision and the relaid dual revision it
built the layout and views, ran the sign-off command with the release bars
and the own scripts, and last compared the three abstracts with the base's.
A CI run shared the machine for its first 44 minutes.

::

    == base, release 1.0
    ok    layout views
    == base
    SIGNOFF PASS mataura_imd: 30 passed; not applicable: lock, antenna,
    levels, faults
    ok    check-floorplan  scan-sim  scan-sim-bad  scan-census  scan-census-bad
    ok    sim-xcheck  sim-lanes  sim-lanes-runs  clock-report  check-views
    ok    cell-kinds  vt-share
    == dual_metal
    SIGNOFF PASS mataura_imd_dual_metal: 30 passed; not applicable: lock,
    antenna, levels, faults
    ok    scan-sim  scan-census  sim-xcheck  gds-diff  gds-diff-bad
    ok    check-views  cell-kinds  vt-share
    == dual
    SIGNOFF PASS mataura_imd_dual: 30 passed; not applicable: lock, antenna,
    levels, faults
    ok    check-floorplan  scan-sim  scan-sim-bad  scan-census  sim-xcheck
    ok    dual-sim-lanes  sim-dual  dual-unit  dual-unit-bad  clock-report
    ok    check-views  cell-kinds  vt-share
    == abstracts
    ok    check-lef-pair base base_1.0
    ok    check-lef-pair base dual
    ok    check-lef-pair base dual_metal

It took 7,907 s (132 minutes) and exited 0.

All three verdicts carry the release bars (report.json: release true) with
nothing open and signoff/pending empty, and their record checks passed
against runs/signoff.csv (base and metal-only as r12 and r13 wrote it, dual
as r07 did); setup and hold came out exactly as recorded (+41.8/+7.0,
+42.2/+6.8 and +27.4/+9.0 ps). The relaid dual revision's frozen check now
starts from the base with spares and passed. The clone's routed DEFs of the
base, the metal-only and the relaid dual revision are bit for bit those of
r12, r13 and r07
(the metal-only one through the whole chain of derivation, mapping and
rerouting), release 1.0's base is bit for bit that of r08, and the built
views equal views/base and views/dual_metal. The lock check had nothing to
compare in the clone, which has no copy of the specification's locked
limits beside it; r12 and r13, in the working tree, passed it.
