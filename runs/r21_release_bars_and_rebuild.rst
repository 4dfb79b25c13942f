r21: the grade's release bars, released layouts rebuilt, CI
===========================================================

The 1.25 GHz grade with the release bars
----------------------------------------

``signoff run signoff/mataura_imd_fast.toml --release`` and the same for
signoff/mataura_imd_dual_fast.toml (10 cores each, one after the other,
from commit 4c54b36's runs/signoff.csv and r19's layouts, 21:06 to 21:45),
outputs in build/signoff/release-fast and release-dual_fast:

::

    SIGNOFF PASS mataura_imd_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mataura_imd_dual_fast: 31 passed; not applicable: antenna, levels, faults

With the release bars nothing may be open, and the record check compared
each run's main figures with the rows that r20 wrote into runs/signoff.csv
(18 items each, all within 2%). Not applicable, in the sign-off's own
words: antenna ("the kit has no antenna rules"), levels ("no macro is a
hardened block with a gds and no netlist") and faults ("no [[fault]] is
listed for this run").

Released layouts rebuilt
------------------------

Release 1.0's base (r08) and release 1.2's three revisions (r17) were laid
out again in r20 by ``make signoff``, and r07's relaid dual revision, r12's
base and r13's metal-only revision by ``make rebuild-released
RELEASED="r07:1.0:dual r12:1.1:base r13:1.1:dual_metal" THREADS=6`` (19:08
to 19:14, every stage of r07 and r12 again, r13's change again on its
base), each from the flow of c07611b, in which the flow's scripts read the
functional constraints through a variable and the tree stage keeps its
database before repair. A final ``make rebuild-released`` (48 s, nothing to
lay out again) compared all seven with runs/released.sha256:

::

    RELEASED r08 base PASS: 4 of 4 files equal
    RELEASED r07 dual PASS: 4 of 4 files equal
    RELEASED r12 base PASS: 4 of 4 files equal
    RELEASED r13 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 base PASS: 4 of 4 files equal
    RELEASED r17 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 dual PASS: 4 of 4 files equal

r17's digests were recorded from the folders that r17 signed off (their
DEF and GDS digests are those in r17's report.json inputs).
``rebuild-released-bad`` (one of r12's digests changed) failed as it must.

CI
--

.ci/run on a clean clone of commit 38b9186 (the code of release 1.3; the
commits after it change documents, records and runs/signoff.csv), with an
empty HOME, 20:44 to 21:05: 20 steps passed, none failed, among them the new
early-fast (the early sign-off of the grade's placed base), the metal-only
layout and its checks.

What is not covered: the grade's release runs used the built folders of
r19 and r20, not a clean checkout. ``make signoff`` from a clean checkout,
without the release bars, is r22.
