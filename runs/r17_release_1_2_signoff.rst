r17: release 1.2's three revisions signed off
=============================================

Each revision was laid out from the flow of commit 9a89494 (the base's layout
is the same from 9c86704 on) and signed off whole with the record, through
``make signoff-revision REVISION=... SIGNOFF_FLAGS=--record SIGNOFF_CORES=14
THREADS=8``: the base on commit ec43245, the relaid dual revision and the
metal-only revision on 9a89494 (which changed only the dual configurations'
goals). runs/signoff.csv holds the figures of these runs. Release 1.0's base,
which the base's frozen check reads, was built in the same session from the
same commit and equals r08's bit for bit (r18). Each sign-off took about 20
minutes; an earlier metal-only run on ec43245 was discarded because its goal
on the cells' power was an error (the configuration defined the limits'
figure again), which the pending row had shown as open.

Verdicts
--------

::

    SIGNOFF OPEN mataura_imd (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
    OPEN  goals   3 of 4 items passed: fail cell_power_mw: 30.013 (at most 27.9)
    SIGNOFF OPEN mataura_imd_dual (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
    OPEN  goals   4 of 5 items passed: fail cell_power_mw: 27.281 (at most 24.4)
    SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
    OPEN  goals   4 of 5 items passed: fail cell_power_mw: 27.383 (at most 25.57)

The record check is not applicable in a run that writes the record. Every
own step of ``make signoff-revision`` passed: for the base check-floorplan,
scan-sim, scan-sim-bad, scan-census, scan-census-bad, sim-xcheck, sim-lanes,
sim-lanes-runs, clock-report, check-views, cell-kinds (3,193 hold buffers,
within 3,828), hold-limit-bad, spare-census, spare-census-bad and vt-share;
for the relaid dual revision check-floorplan, scan-sim, scan-sim-bad,
scan-census, sim-xcheck, dual-sim-lanes, sim-dual, dual-unit, dual-unit-bad,
clock-report, check-views, cell-kinds and vt-share; for the metal-only
revision scan-sim, scan-census, sim-xcheck, gds-diff (12 of 38 layers differ: M2 to M7 and V1 to V6; placement the same), gds-diff-bad, check-views, cell-kinds, spare-census and vt-share. ``make check-lef-pair`` then found the base's abstract
equal to release 1.0's, the relaid dual revision's and the metal-only
revision's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1 (r12)
     - Base 1.2
     - Relaid 1.1 (r07)
     - Relaid 1.2
     - Metal-only 1.1 (r13)
     - Metal-only 1.2
   * - cells' power on the workload, TT (mW)
     - 32.835
     - 30.013
     - 28.713
     - 27.281
     - 30.088
     - 27.38
   * - of it clock tree / registers / logic / repair / hold (mW)
     - 6.76 / 13.74 / 8.83 / 2.77 / 0.51
     - 5.82 / 12.52 / 8.54 / 2.77 / 0.13
     - 5.60 / 12.54 / 7.51 / 2.74 / 0.33
     - 5.64 / 11.42 / 7.49 / 2.63 / 0.10
     - 6.36 / 12.55 / 7.90 / 2.60 / 0.46
     - 5.46 / 11.34 / 7.64 / 2.59 / 0.12
   * - power_mw, macro_power_mw (mW)
     - 102.89, 70.06
     - 100.02, 70.01
     - 98.8, 70.1
     - 97.33, 70.05
     - 100.1, 70.1
     - 97.38, 70.00
   * - leakage_power_mw (goal)
     - 1.3845
     - 1.340 (1.3845)
     - 1.357
     - 1.336 (1.357)
     - 1.3849
     - 1.340 (1.3849)
   * - hold buffers
     - 7,656
     - 3,193
     - 5,627
     - 3,213
     - 7,656
     - 3,193
   * - hold buffers on SRAM inputs / scan in / register D
     - 330 / 5,824 / 1,502
     - 221 / 1,488 / 1,484
     - not split
     - 170 / 1,780 / 1,263
     - not split
     - the base's
   * - tree buffers, clock gates
     - 1,160 tree cells with the 66 gates
     - 947, 82
     - not split
     - 1,087, 82
     - not split
     - the base's
   * - SLVT share (vt-share)
     - 9.9%
     - 2.7%
     - 6.4%
     - 2.1%
     - 9.9%
     - 2.7%
   * - setup at SS / TT / FF (ps)
     - +41.8 / +173.0 / +229.1
     - +19.8 / +151.7 / +220.9
     - +27.4 / +169.6 / +231.4
     - +20.9 / +154.8 / +215.4
     - +42.2 / +172.9 / +229.3
     - +8.6 / +151.7 / +221.1
   * - hold at SS / TT / FF (ps)
     - +26.6 / +15.8 / +7.0
     - +18.9 / +14.0 / +8.4
     - +27.7 / +17.3 / +9.0
     - +22.7 / +16.7 / +10.1
     - +27.1 / +15.8 / +6.8
     - +18.7 / +14.0 / +8.4
   * - shift setup at SS, hold at FF (ps)
     - +395.5, +7.0
     - +452.1, +8.4
     - +390.8, +9.0
     - +460.6, +10.1
     - +164.5, +6.8
     - +233.5, +8.4
   * - clk port-register skew at SS, clock slew at TT (ps)
     - 6.2
     - 21.0, 32.6
     - 9.9
     - 12.4, 26.3
     - 6.3
     - 21.1, 32.6
   * - static IR drop, VDD
     - 1.76%
     - 1.75%
     - 1.76%
     - 1.76%
     - 1.76%
     - 1.75%
   * - coverage, lines and branches
     - 99.7%, 98.1%
     - 99.7%, 95.4%
     - 99.7%, 98.1%
     - 99.7%, 95.4%
     - 99.7%, 98.1%
     - 99.7%, 95.4%
   * - mutants, default draw
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

"Not split": r15's census did not split that figure. Setup
slack is smaller in release 1.2 by design: the threshold recovery gives the
slack of paths outside the kept cones back for power, down to the 15 ps
margin and a 5 ps guard of the flow's own timing. The base's worst setup
path at SS runs from u_interp_fwd.vertical_carry[90] to sample_codes[110];
its worst hold at FF is a scan hop (spare_g21_sdfhx1_0 to
u_interp_bwd.buffer_rows[406]/SI).

SRAMs (design review R23): in the base, the 753 timed SRAM inputs keep
+314.7 ps of setup at SS at the worst (u_src's read address) and +11.4 ps of
hold at FF (a window bank's address), in the flow's timer on the sign-off's
parasitics; the SRAMs are clocked 14 to 45 ps ahead of the registers' mean
at SS (``make clock-report``).

The census after
----------------

``make power-census`` on each run (see r16 for the base's groups against
r15). Relaid dual revision: cells' part 27.281 mW; registers 11.42, clock
tree 5.64 (1,087 tree buffers), logic 7.49, repair 2.63, hold 0.10; 1,239
quiet free-running flops (1.53 mW); expected further savings 1.82 mW.
Metal-only revision: cells' part 27.383 mW; registers 11.34, clock tree 5.46, logic 7.64, repair 2.59, hold 0.12, spares 0.23 (258 of them in use); one timing repair buffer sits on a path within the 15 ps margin, which the change's load took there; expected further savings 1.74 mW.

The metal-only revision's worst setup path at SS (+8.6 ps) runs from u_seq.cu_start to u_cand.median_bwd_q[6], a base path under the change's load; the factor registers' inputs keep +27.0 ps at SS, against +91.0 ps in the base, so the change's select took 64 ps of them (the flow's timer on the sign-off's SS parasitics; the reserve is 50 ps). Its worst shift path is the held set's hclk to clk crossing between spare flops (spare_h47_sdfhx1_3 to spare_g18_sdfhx1_1, +233.5 ps of the 909 ps max_delay budget less setup).
