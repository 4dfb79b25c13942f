r28: release 1.5 from a clean checkout, the released layouts, CI and the SRAM inputs' hold
==========================================================================================

Runs on commit aad8cdd, whose code is release 1.5's (flow d86e821, views
and record rows ac74990); aad8cdd adds only ``make sram-hold``, an analysis
script that no layout uses; the hold-buffer counts come from ``make
sram-hold-buffers`` of d4c311d, which reads the DEFs only. Side by side on
this machine:

- ``make signoff SIGNOFF_RELEASE_REVISIONS="fast dual_fast contrib
  dual_contrib narrow dual_narrow"`` in a fresh clone beside the working
  tree, with an empty build folder and an empty HOME, as one command (8
  threads, 8 sign-off cores).
- ``make rebuild-released`` in the working tree (6 threads).
- CI (``bash .ci/run``) in a second fresh clone with an empty HOME.
- ``make sram-hold`` on release 1.2's base and on ``narrow``, each on its
  tree's database before the tree's repair.

make signoff
------------

The one command started at 14:16 on a machine that CI, ``make
rebuild-released`` and trial layouts shared with it; each whole sign-off
took 46 minutes there (r25's took about 12). At 17:07, with the grade's
base in layout and six revisions to go, it could not have finished within
the session, and it was stopped. Up to then, with no own step failed:

.. code-block:: text

    == base, release 1.0
    ok    layout views
    == base
    SIGNOFF OPEN mataura_imd (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    (15 own steps ok)
    == dual_metal
    SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    (9 own steps ok)
    == dual
    SIGNOFF OPEN mataura_imd_dual (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
    (13 own steps ok)

Release 1.2's three are open on their listed goals, as in r17, r20, r22
and r25. Release 1.5's two were then signed off in the same clone and build
folder by the command's own per-revision step, ``make signoff-revision
REVISION=narrow`` and ``REVISION=dual_narrow`` with
``SIGNOFF_RELEASE_REVISIONS`` as above (14 sign-off cores, one sign-off at
a time), followed by the command's ``check-lef-pair`` against release
1.0's base. Their layouts had been built ahead in that folder by ``make
layout views`` (6 threads) from the clean checkout. The tree's database of
``narrow`` there equals the working tree's byte for byte (``9_cts.def``).

``narrow`` with the release bars, 31 checks, all own steps ``ok``:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed, 6 s
    PASS  lock         3 of 3 items passed, 6 s
    PASS  frozen       3 of 3 items passed, 482 s
    PASS  slack        42 of 42 items passed, 473 s
    PASS  power        4 of 4 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1333 s
    PASS  drc          3 of 3 items passed, 1403 s
    PASS  rtl          7 of 7 items passed, 1506 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mataura_imd_narrow: 31 passed; not applicable: antenna, levels, faults
    ok    check-floorplan, check-floorplan-bad, scan-sim, scan-sim-bad, scan-census, scan-census-bad,
          sim-xcheck, clock-report, check-views, cell-kinds, spare-census, spare-census-bad,
          endpoint-classes, register-slack, register-slack-bad, equivalence-routed, power-census,
          power-census-bad, vt-share

The rebuilt views equal views/narrow, and the 18 recorded figures equal
r27's (the record check), so ``narrow``'s figures from a clean checkout
are r27's: setup at SS +19.4 ps, hold at FF +8.4 ps, cells' power
29.565 mW of 30.02.

``dual_narrow`` with the release bars, 31 checks (rebuilt 8 of 8, frozen
3 of 3, goals 8 of 8, record 18 of 18), all 17 own steps ``ok``
(check-floorplan, scan-sim, scan-sim-bad, scan-census, sim-xcheck,
dual-sim-lanes, sim-dual, dual-unit, clock-report, check-views,
cell-kinds, spare-census, endpoint-classes, register-slack,
equivalence-routed, power-census, vt-share), so its figures are r27's:
+21.7 ps, +9.2 ps, 27.093 mW of 27.52. Then:

.. code-block:: text

    SIGNOFF PASS mataura_imd_dual_narrow: 31 passed; not applicable: antenna, levels, faults
    ok    check-lef-pair narrow base_1.0
    ok    check-lef-pair dual_narrow base_1.0
make rebuild-released
---------------------

All eleven released layouts were laid out again from this commit's flow
and compared with their recorded digests:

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
    RELEASED r24 contrib PASS: 4 of 4 files equal
    RELEASED r24 dual_contrib PASS: 4 of 4 files equal

Exit 0, 4,020 s with a sign-off and other layouts beside it. ``make
rebuild-released-bad`` was not run in this run (r25 saw it fail as it
must).

CI
--

``bash .ci/run`` passed: 27 steps, none failed, 2,846 s (47.4 minutes)
while the clean ``make signoff`` and a layout of ``narrow`` to its tree
(4 threads) ran beside it on the same machine. Step times, from the end
times of the steps' logs:

.. code-block:: text

    model-test                      18 s
    function                       361 s
    function-dual                  342 s
    dual-unit                       14 s
    dual-unit-bad                   15 s
    place                           55 s
    check-placed                     4 s
    check-placed-bad                 4 s
    check-floorplan                  3 s
    check-floorplan-bad              5 s
    equivalence                     44 s
    early                          241 s
    scan-sim                         6 s
    scan-sim-bad                     5 s
    vt-share                         4 s
    vt-share-bad                     5 s
    sim-xcheck                       1 s
    sim-lanes                        1 s
    dual-metal-checks              676 s
    early-fast                     311 s
    place-contrib                   75 s
    check-floorplan-contrib          5 s
    early-contrib                  304 s
    place-narrow                    68 s
    check-floorplan-narrow           5 s
    check-floorplan-bad-narrow       6 s
    early-narrow                   268 s

The 23 steps that r25 also ran took 2,499 s here against 1,146 s in r25,
which ran beside one ``make signoff`` only; ``narrow``'s four steps took
347 s. The time of this run is that of an overloaded machine (up to 20
threads on 15 cores) and does not show whether CI stays under the 25
minutes asked for release 1.5: that is not measured (see below).

A second CI run, on e4b393d in a fresh clone with an empty HOME, beside
one sign-off run only (``dual_narrow``'s, 14 cores, mostly one or two busy),
also passed, 27 steps, none failed, in 2,803 s (46.7 minutes): function
335 s, function-dual 354 s, dual-metal-checks 738 s, early 259 s,
early-fast 280 s, early-contrib 256 s, place-narrow 56 s,
check-floorplan-narrow 5 s, check-floorplan-bad-narrow 4 s, early-narrow
230 s. CI with release 1.5's steps does not stay under 25 minutes on this
machine. The routed metal-only layouts (dual-metal-checks, 738 s) are the
step that release 1.5's CI rule moves to ``make signoff``; even without them
the run would take about 34 minutes, so the early runs would have to
shorten as well. Neither change was made in r28.

SRAM inputs' hold, release 1.2's base against ``narrow``
--------------------------------------------------------

r27 found 140 hold buffers on SRAM inputs in ``narrow`` against 221 in
release 1.2's base, although ``narrow`` times 80 more SRAM inputs, and left
the cause open. ``make sram-hold`` times every SRAM input pin at FF on the
tree's database before its repair (propagated clocks, parasitics from
placement) and splits each worst hold path into the launch clock's
arrival, the data path and the required time; their difference, the
*lead*, is the capture clock's arrival less the launch's plus the pin's
hold time and the uncertainty. A pin whose slack is below the repair's
10 ps margin needs buffers. Release 1.2's base from this run's clean
build, ``narrow`` from the working tree at this commit (the same
placement and tree as the sign-off's, content-stamped):

.. code-block:: text

    release 1.2 base: 10 SRAMs, 743 timed input pins, 64 tied
    group                    pins below margin deficit (ps) mean data (ps)   mean lead (ps)
    master fakeram7_128x64     73           63       1101.2           27.6             31.6
    master fakeram_256x64     592            6         30.9           96.3             16.4
    master fakeregfile_64x64   78           76       1437.4           28.0             35.8
    all                       743          145       2569.5           82.4             19.9

    narrow: 18 SRAMs, 823 timed input pins, 64 tied
    master fakeram7_128x64     73           17         17.6           27.4             10.2
    master fakeram7_256x32    672            6         13.6           88.3             11.6
    master fakeregfile_64x64   78            0          0.0           27.6            -11.0
    all                       823           23         31.2           77.2              9.3

Mean launch arrival and required time by memory (ps, from the tables that
the step writes):

.. list-table::
   :header-rows: 1

   * - Memory
     - base launch
     - base required
     - narrow launch
     - narrow required
   * - source store (u_src, fakeregfile_64x64)
     - 254.7
     - 290.5
     - 267.1
     - 256.1
   * - vector store (u_vec, fakeram7_128x64)
     - 255.9
     - 287.5
     - 264.2
     - 274.4
   * - window banks, forward (u_fetch_fwd, 4 banks)
     - 273.5 to 274.2
     - 279.9 to 287.3
     - 282.0 to 285.7
     - 284.8 to 291.9
   * - window banks, backward (u_fetch_bwd, 4 banks)
     - 273.8 to 274.8
     - 290.7 to 303.2
     - 281.4 to 284.4
     - 297.4 to 306.1

Hold buffers in the chain that drives an SRAM input pin, by ``make
sram-hold-buffers`` on each layout's DEF (the hold buffers between the pin
and its first other driver; a narrower count than r27's census, which also
counts buffers on nets that reach an SRAM pin through a branch; the step
fails on a DEF without its sections, as it was seen to):

.. code-block:: text

    release 1.2 base, after the tree's repair: fakeram7_128x64 67, fakeram_256x64 33, fakeregfile_64x64 75; 175
    release 1.2 base, routed:                  fakeram7_128x64 67, fakeram_256x64 67, fakeregfile_64x64 75; 209
    narrow, after the tree's repair:           fakeram7_128x64 62, fakeram7_256x32 14, fakeregfile_64x64 0; 76
    narrow, routed (this run's clean build):   fakeram7_128x64 62, fakeram7_256x32 56, fakeregfile_64x64 0; 118
    trial below, after the tree's repair:      fakeram7_128x64 36, fakeram7_256x32 9, fakeregfile_64x64 62; 107

The cause is the tree at the two small stores, not the data paths and not
the window banks. The data paths into the source and vector stores are as
long in both (27.4 to 28.0 ps). In ``narrow`` the source store's clock
arrives 34.4 ps earlier against its launching registers' clocks, which
arrive 12.4 ps later (the lead falls from +35.8 to -11.0 ps), so none of
its 78 inputs needs a buffer, where release 1.2's base put 75 on them; the
vector store's lead falls from +31.6 to +10.2 ps, and it keeps about as
many buffers (62 against 67) because its inputs still sit near the margin.
The window banks' inputs, with their long write-data paths (88 to 96 ps),
had 6 pins below the margin at the tree's stage in both layouts and took
67 (64-bit banks) and 56 (32-bit banks) buffers by the end of routing. r27
ruled the tree out from the window banks' clock arrivals alone; the
buffers it counted fell at the two small stores, whose clocks it did not
compare.

A trial separates the leaf clusters from the rest: ``narrow``'s placement
(the same DEF as the kept layout's) taken through the tree stage with the
tree builder's own clusters instead of d86e821's clusters of up to 64
registers within 120 um, in a scratch folder with flow/config.tcl changed
in that one line, and measured the same way:

.. code-block:: text

    trial: 18 SRAMs, 823 timed input pins, 64 tied
    master fakeram7_128x64     73            3          0.4           27.4              8.9
    master fakeram7_256x32    672            3          8.9           88.3             16.3
    master fakeregfile_64x64   78           15         20.1           27.4             12.2
    all                       823           21         29.4           77.1             15.2

With the builder's own clusters the source store's lead is +12.2 ps
(launch 261.2, required 273.3) and its inputs take 62 buffers again; with
the 120 um clusters it is -11.0 ps and they take none. About half of the
source store's 47 ps fall in lead against release 1.2's base therefore
comes from the wider leaf clusters, and the other half from the floorplan
and placement (the trial keeps d86e821's density of 0.62 and the 32-bit
banks). The vector store goes the other way (36 buffers with the builder's
clusters, 62 with the kept ones): the clusters move the tree's arrivals at
the two small stores rather than cut hold buffers as such. The first
layout of r26, with release 1.2's density and the builder's clusters, took
243 buffers on SRAM inputs by r27's census. The fall to 140 is the tree's
arrivals at the source store under d86e821's clusters and placement, not a
property of the 32-bit banks. How the other half splits between density
and floorplan was not measured.

What failed or went unchecked
-----------------------------

- ``make signoff`` as one command did not finish: it was stopped after
  release 1.2's three revisions. The grade's and the 2:1 derivative's four
  were not signed off in r28 (they stand as r25's, whose clean-checkout
  run passed them with the release bars), and the abstracts of release
  1.2's and the grade's revisions were not compared. That the whole command
  passes on HEAD with release 1.5's two is not shown.
- CI took 47.4 and 46.7 minutes, over the 25 minutes asked for release
  1.5, both on a shared machine (the second beside one sign-off only). The
  routed layouts were not moved out of CI; this target is open.
- ``make rebuild-released-bad`` was not run.
- The trial of the leaf clusters was a tree-stage trial only (no routing
  or sign-off) in a scratch folder; the split of the remaining fall in the
  source store's lead between density and floorplan was not measured.
