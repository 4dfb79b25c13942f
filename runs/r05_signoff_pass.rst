r05: SIGNOFF PASS on the frozen base
====================================

The layout of r04 was signed off again after the SATD lanes were listed
under ``[[retimed]]`` (commit 0be6226; the layout inputs are those of
ff05d0e, so the database and GDS are the same). The whole sign-off ran with
``--record`` in 35 min on 14 cores and wrote runs/signoff.csv.

::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 158 of 50134 compare points rest on 20000
            random cycles (u_cand.factor_direct_bwd[10], ... and 155 more)
    PASS  slack       42 of 42     PASS  clocks      16 of 16
    PASS  gatesim     24 of 24     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3
    PASS  mutants      2 of 2      PASS  coverage     3 of 3
    SIGNOFF PASS mataura_imd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The figures equal r04's (setup +17.9 ps at SS, hold +5.8 ps at FF, IR drop
1.76%, 101.7 mW on the workload, 512 cycles a CU). The rtl check now pairs
every register outside the SATD lanes by proof, and 158 compare points in the
candidate generator's scaling products rest on sign-off's random runs.

Not part of this run: the hand-off views (LEF abstract, Liberty model), which
the flow does not write yet, and the dual-hypothesis revision. The pieces of
``make signoff`` ran separately on this tree: the layout, this run, and the
own scripts (floorplan check, scan shift simulation and its bad-chain run,
four-state check, lane check, clock report, all passing). ``make signoff`` as
one command was not run.
