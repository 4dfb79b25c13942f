r20: make signoff, release 1.2's three revisions and the 1.25 GHz grade's two
=============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 THREADS=8``, one
command, 19:07 to 21:04 (117 minutes), on the working copy of commit
530f4b4 with build/ as left by r19 (release 1.2's folders from r17, the
grade's from r19). It laid out again whatever the flow's changes since r17
touched (the flow's scripts read the grade's constraints through a variable
from c07611b on, and the tree stage saves its database before repair), made
the views, and ran the sign-off command with the record and the own steps
for each revision, then compared the abstracts. The grade's shift
constraints (constraints/shift_fast.sdc) and the census scripts were
committed while the run was in release 1.2's revisions (2d308ff, f01ea88);
the grade's two were signed off with them, and they touch nothing that
release 1.2's revisions read. runs/signoff.csv holds the figures of this
run: release 1.2's rows came out unchanged, and the grade's are new.

Release 1.0's base and release 1.2's three layouts came out bit for bit
those of r08 and r17 (``scripts/compare_released.py`` on each folder as its
layout finished, and ``make rebuild-released`` after, r21). The grade's two
layouts are r19's (the same digests).

Verdicts
--------

::

    SIGNOFF OPEN mataura_imd (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
        goals: cell_power_mw 30.013 (at most 27.9)
    SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
        goals: cell_power_mw 27.383 (at most 25.57)
    SIGNOFF OPEN mataura_imd_dual (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
        goals: cell_power_mw 27.281 (at most 24.4)
    SIGNOFF PASS mataura_imd_fast: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mataura_imd_dual_fast: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run that writes the record; r21's
runs with the release bars judge it. Every own step printed ok: for the
base, dual_metal and dual the steps of r17; for fast check-floorplan,
scan-sim, scan-sim-bad, scan-census (16,516 scan flops on 16 chains),
scan-census-bad, sim-xcheck, clock-report, check-views, cell-kinds,
spare-census (1,278 spares in 55 clusters, the plan's mix, farthest logic
cell 34.8 um of the 36 um reach), spare-census-bad, endpoint-classes,
endpoint-classes-bad, register-slack, register-slack-bad,
equivalence-routed (EQUIVALENT, 1,198 points) and vt-share (5.3%); for
dual_fast check-floorplan, scan-sim, scan-sim-bad, scan-census (16,561),
sim-xcheck, dual-sim-lanes, sim-dual, dual-unit, clock-report, check-views,
cell-kinds, spare-census (1,260 in 54 clusters, 35.2 um), endpoint-classes,
register-slack, equivalence-routed (EQUIVALENT, 1,198) and vt-share (5.9%).
``check-lef-pair`` found the base's abstract equal to release 1.0's and to
those of dual, dual_metal, fast and dual_fast. The exit status of the make
command was not kept; no step printed FAIL, and sign-off's OPEN verdict
exits 0.

The grade against release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2 (909 ps)
     - fast (800 ps)
     - Relaid dual 1.2 (909 ps)
     - dual_fast (800 ps)
   * - setup, func, SS / TT / FF (ps)
     - +19.8 / +151.7 / +220.9
     - +17.7 / +111.4 / +153.9
     - +20.9 / +154.8 / +215.4
     - +15.4 / +106.7 / +150.9
   * - hold, func, SS / TT / FF (ps)
     - +18.9 / +14.0 / +8.4
     - +25.4 / +15.6 / +9.3
     - +22.7 / +16.7 / +10.1
     - +27.9 / +17.5 / +10.1
   * - shift at SS: register setup, rst_n recovery; hold at FF (ps)
     - +452.1, +339.9; +8.4
     - +535.3, +183.7; +9.3
     - +460.6, +300.1; +10.1
     - +500.2, +155.5; +10.1
   * - clk port-register skew at SS (ps; bar 5% of the period)
     - 21.0 (45.5)
     - 20.7 (40)
     - 12.4 (45.5)
     - 15.9 (40)
   * - clock skew, mean insertion at SS (ps)
     - 36.7, 367.2
     - 38.2, 400.1
     - 38.3, 368.1
     - 36.5, 396.9
   * - cells' power, TT (mW; bound)
     - 30.013 (27.9, open)
     - 35.037 (37.3)
     - 27.281 (24.4, open)
     - 31.494 (32.6)
   * - power, of it SRAMs (mW)
     - 100.02, 70.01
     - 114.47, 79.43
     - 97.33, 70.05
     - 110.97, 79.48
   * - leakage (mW)
     - 1.340
     - 1.371
     - 1.336
     - 1.367
   * - static IR drop, VDD
     - 1.75%
     - 1.99%
     - 1.76%
     - 2.00%
   * - SLVT share (vt-share)
     - 2.7%
     - 5.3%
     - 2.1%
     - 5.9%
   * - synthesized / placed cells
     - 71,635 / 81,919
     - 74,813 / 85,087
     - 69,378 / 78,652
     - 72,903 / 83,084
   * - cell area (um2), utilization
     - 13,117.5, 52.8%
     - 13,412.1, 53.6%
     - 12,948.6, 52.4%
     - 13,324.6, 53.4%
   * - hold buffers, spares
     - 3,193, 1,242
     - 3,087, 1,278
     - 3,213, none
     - 3,317, 1,260
   * - cycles a CU; workload cycles
     - 512; 26,083
     - 512; 26,088
     - 512; 26,083
     - 512; 26,088
   * - coverage, lines / branches
     - 99.7% / 95.4%
     - 99.7% / 95.4%
     - 99.7% / 95.4%
     - 99.7% / 95.4%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

The workload takes 5 cycles more at 800 ps (26,088 against 26,083), and a
CU still takes 512. The difference was not traced; the bench keeps hclk at
2.5 ns, so a wait on the clk/hclk parameter handshake counts more clk cycles
at the faster clock.

The worst setup-side slack in shift mode is rst_n's recovery check under
the bound of one core period, 800 ps in the grade (r19's +292.7 ps was under
909 ps); the register paths' shift setup is the AHB parameters' crossing.
Both grades' func-mode rst_n recovery is the same figure.

What was not run here: the release bars (r21) and a clean checkout (the
run used the built folders; r22 ran the same command from a clean clone).
