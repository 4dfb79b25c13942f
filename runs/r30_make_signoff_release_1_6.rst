r30: release 1.6 from a clean checkout: CI in six lanes and ``make signoff`` as one command
============================================================================================

CI
--

``bash .ci/run`` on e46545d in a fresh clone with an empty HOME, on a
machine running nothing else: 30 steps passed, none failed, 450 s in ``make
ci`` and 452 s in all (7.5 minutes), against 25 minutes asked and 20 aimed
at. Six lanes, 15 pinned threads:

.. code-block:: text

    ok    sources (2 s)
    ok    model-test                      10 s
    ok    function                       433 s
          lane rtl        443 s
    ok    function-dual                  434 s
    ok    dual-unit                        7 s
    ok    dual-unit-bad                    7 s
          lane rtl_dual   448 s
    ok    place                           44 s
    ok    equivalence                     37 s
    ok    early                          238 s
          lane base       336 s   (13 steps)
    ok    place-fast                      54 s
    ok    early-fast                     268 s
          lane fast       327 s   (4 steps, with check-floorplan-fast and its spoiled case)
    ok    place-contrib                   51 s
    ok    early-contrib                  272 s
          lane contrib    327 s   (4 steps, with check-floorplan-contrib and its spoiled case)
    ok    place-narrow                    54 s
    ok    early-narrow                   275 s
          lane narrow     334 s   (4 steps, with check-floorplan-narrow and its spoiled case)
    30 passed, 0 failed, 0 not run, 450 s

The two function runs, side by side, each took as long as alone at 3
threads; the early runs took 238 to 275 s at 2 or 3 threads.

e46545d and 56e52ca, on which ``make signoff`` ran, differ only in
``dual_narrow_metal``'s list of own steps, which CI does not run.

make signoff
------------

``make signoff SIGNOFF_RELEASE_REVISIONS="fast dual_fast contrib
dual_contrib narrow dual_narrow dual_narrow_metal" SIGNOFF_THREADS=2
SIGNOFF_CORES=12`` in a fresh clone of 03592cd beside the working tree,
with an empty build folder and an empty HOME, nothing else running, as one
command: exit 0 in 9,537 s (2 h 39 min), no step failed. The peak memory in
use on the machine was 30.0 GB. (A first start of it in a clone under
/var/cache was stopped after 26 minutes, because the sign-off's lock check
found no locked files to compare there and reported N/A; the clone beside
the working tree runs it.)

Release 1.0's base and every revision's patched sources first (159 s), then
the four lanes side by side, the sign-off command one revision at a time.
Per revision: the verdict, the count of own steps (each ``ok``, none
``FAIL``) and the revision's time in its lane, waits for the sign-off lock
included:

.. code-block:: text

    == base, release 1.0          ok layout views, ok sources (159 s)
    lane release_1_2  9,353 s
      base              SIGNOFF OPEN mataura_imd (not signed off): 30 passed; open: goals             15 ok   3,058 s
      dual_metal        SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 30 passed; open: goals  10 ok   3,834 s
      dual              SIGNOFF OPEN mataura_imd_dual (not signed off): 30 passed; open: goals        13 ok   2,461 s
    lane grade  7,699 s
      fast              SIGNOFF PASS mataura_imd_fast: 31 passed                                      17 ok   4,070 s
      dual_fast         SIGNOFF PASS mataura_imd_dual_fast: 31 passed                                 16 ok   3,629 s
    lane contrib  5,065 s
      contrib           SIGNOFF PASS mataura_imd_contrib: 30 passed (frozen not applicable)           18 ok   1,310 s
      dual_contrib      SIGNOFF PASS mataura_imd_dual_contrib: 31 passed                              17 ok   3,755 s
    lane narrow  8,596 s
      narrow            SIGNOFF PASS mataura_imd_narrow: 31 passed                                    19 ok   2,202 s
      dual_narrow_metal SIGNOFF PASS mataura_imd_dual_narrow_metal: 31 passed                         13 ok   3,841 s
      dual_narrow       SIGNOFF PASS mataura_imd_dual_narrow: 31 passed                               17 ok   2,553 s
    == abstracts
    ok    check-lef-pair base base_1.0, dual, dual_metal, fast, dual_fast
    ok    check-lef-pair contrib dual_contrib
    ok    check-lef-pair narrow base_1.0, dual_narrow base_1.0, dual_narrow_metal base_1.0
       make signoff 9537 s

Not applicable in every run: antenna, levels, faults. The seven revisions
named in ``SIGNOFF_RELEASE_REVISIONS`` took the release bars; release 1.2's
three keep their listed goals on the cells' power and are SIGNOFF OPEN, as
in r17, r20, r22, r25 and r28. The ten sign-off runs back to back through
the lock set the run's length; the lanes' layouts, views and own steps ran
beside them.

``dual_narrow_metal`` with the release bars, from the clean checkout:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed
    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 167 of 50241 compare points rest on 20000 random cycles (u_cand.factor_direct_bwd[10], u_cand.factor_direct_bwd[11], u_cand.factor_direct_bwd[12] and 164 more)
    figures: ... power_mw=121.8 ... setup_slack_ns=0.018854 hold_slack_ns=0.009946 ... cell_power_mw=26.961
    SIGNOFF PASS mataura_imd_dual_narrow_metal: 31 passed; not applicable: antenna, levels, faults

Its figures equal r29's record row. Its log shows the table's choice, the
base's digests and the mapping from ``dual_narrow``'s netlist:

.. code-block:: text

    metal-only dual_narrow_metal: base narrow in build/narrow, dual dual_narrow, memory set 'narrow', limits signoff/mataura_imd_narrow.limits.toml
    RELEASED r27 narrow PASS: 4 of 4 files equal
    265 spares used: ... SDFH:clk 38 SDFH:hclk 9
    eco: 265 spares taken, 373 nets to route

Its own steps: metal-base, metal-base-bad, eco-patch-bad, scan-sim,
scan-census, sim-xcheck, gds-diff, gds-diff-bad, check-views, cell-kinds,
spare-census (1,314 spares in 57 clusters, the plan's mix), clock-report and
vt-share (SLVT 2.7% of 80,912 cells) all ``ok``.

Released layouts
----------------

``make rebuild-released`` in the same clone after ``make signoff`` (364 s, 12
threads; the ten revisions' layouts were already there, so release 1.0's
dual revision and release 1.1's base and metal-only revision were laid out
again), exit 0:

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
    RELEASED r27 narrow PASS: 4 of 4 files equal
    RELEASED r27 dual_narrow PASS: 4 of 4 files equal

So at 03592cd, with the derivation's routed-function filter and the
per-revision simulation folders, all thirteen released layouts rebuild bit
for bit, r13's and r17's metal-only ones and release 1.5's two among them.

``make rebuild-released-bad`` ran once (in r29's clean clone at e0cc472,
whose comparison script is unchanged since): the comparison against the
digests with r12's routed DEF spoiled failed, as it must, and the target
reports that failure as its pass:

.. code-block:: text

    FAIL r12 release 1.1 base layout/final.def: bae4977f11a93906 against 0000000000000000
    RELEASED r12 FAIL: 3 of 4 files equal
