r08: SIGNOFF PASS on the base with the SATD lanes paired
========================================================

The layout of r06 was signed off again with the testbench's LANES parameter
and revision plusarg in place (commit aa91586; the layout inputs are those
of r06, so the database and GDS are the same). The whole sign-off ran with
``--record`` in 36 min on 12 cores, and renewed the base's rows of
runs/signoff.csv.

::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 160 of 49954 compare points rest on 20000
            random cycles (u_cand.factor_direct_bwd[10], ... and 157 more)
    PASS  rebuilt      (views/base)
    PASS  slack       42 of 42     PASS  clocks      16 of 16
    PASS  gatesim      24 of 24    PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3
    PASS  mutants      2 of 2      PASS  coverage     3 of 3
    SIGNOFF PASS mataura_imd: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The timing figures and worst paths are those of r06 (setup +24.3 ps at SS,
hold +7.4 ps at FF). Power on the workload is 101.3 mW at TT (70.1 mW of it
the SRAMs' assumed power, clock 5.7 mW, leakage 1.4 mW), and the static IR
drop 1.76% against the specification's 3%. Coverage is 99.7% of lines and
98.1% of branches. Mutants are 26 of 30 and 18 of 20 for the default draw;
another draw (``--seed 2``) caught 25 of 30 and failed the bar, which design
review row C7 follows up.
