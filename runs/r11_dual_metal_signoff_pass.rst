r11: SIGNOFF PASS on the dual-hypothesis drop as a metal-only change
====================================================================

The drop was mapped onto release 1.1's base (commit 584b8f9) and signed off
whole with ``--record``, in 38 minutes on 12 cores. It is the first pass of the
metal-only revision; the trials before it are in r10.

::

    PASS  frozen       4 of 4 items passed     (base_layers, pins, pin_order, outline)
    PASS  equiv        6 of 6 items passed     (against the changed base netlist)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 164 of 50146 compare points rest on 20000
            random cycles (u_cand.factor_direct_bwd[10], ... and 161 more)
    PASS  slack       42 of 42     PASS  electrical  13 of 13
    PASS  gatesim     24 of 24     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3
    PASS  lvs          7 of 7      PASS  crossings    7 of 7
    SIGNOFF PASS mataura_imd_dual_metal: 30 passed; not applicable: antenna,
    levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved, and 414
nets rerouted. The rtl check left the same class of points to random cycles
as on the other revisions (the candidate generator's scaling products). The
GDS differs from the base's on M2 to M7 and V1 to V6 only (``make gds-diff
REVISION=dual_metal``: 12 of 38 layers, 0 placed instances moved).

.. list-table::
   :header-rows: 1

   * - Figure
     - Dual, relaid (r07)
     - Dual, metal-only (r11)
   * - setup slack, func, SS / TT / FF (ps)
     - +27.4 / +169.6 / +231.4
     - +41.5 / +187.1 / +240.2
   * - hold slack, func, SS / TT / FF (ps)
     - +27.7 / +17.3 / +9.0
     - +27.4 / +15.8 / +8.2
   * - shift setup SS, hold FF (ps)
     - +390.8, +9.0
     - +146.4, +8.2
   * - clock insertion at SS, skew, port-register skew (ps)
     - 320.1, 22.1, 9.9
     - 356.4, 20.0, 6.7
   * - placed cells, cell area (um2)
     - 81,492, 13,118
     - 86,953, 13,597 (the base's of 584b8f9, with its spares)
   * - power on the workload, TT (mW)
     - 98.8
     - 100.2
   * - static IR drop
     - 1.76%
     - 1.76%
   * - cycles a CU, dual workload
     - 512
     - 512
   * - coverage, lines and branches
     - 99.7%, 98.1%
     - 99.7%, 98.1%
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Spares used, by family (build/dual_metal/reports/spare_use.rpt, of those in
the base): 47 scan flops (38 of 158 on clk, 9 of 24 on hclk), 84 of 280
inverters, 40 of 115 buffers, 29 of 97 AO32, 13 of 30 OA332, 10 of 79 AO22,
6 of 20 AO332, 6 of 49 OAI22, 6 of 52 AND2, 3 of 49 OR2, and one each of
AND3, AND4, AND5, AO21, NAND2 and OR3 (250 cells). The two gated registers
map onto free-running flops with a hold mux on their gate's enable:
u_cand.cur_flags[7] on spare_g19_sdfhx1_1 (enable of u_icg_cur) and
u_cand.next_flags[7] on spare_c38_sdfhx1_5 (enable of beat gate 0). u_cand.dual
sits on spare_f50_sdfhx1_11 in the fast group, with dist_fwd2[0..7].

The factor operand paths end at +30.4 ps at SS in the flow's own analysis
(u_cand.factor_direct_bwd[16]), with the select of an AND2 and a NAND2 on
dual and an inverted param_step[1] ahead of the operand AO22; the base gave
them a 50 ps reserve. The worst path at sign-off, +41.5 ps, lies elsewhere.

The record wrote 15 figures for mataura_imd_dual_metal to runs/signoff.csv.
A later fix (commit 0105ed2) connects the spares' supplies at placement, which
moved the base's placement slightly, so the released layouts are those of
r12 and r13, not this one.
The scan census counts 16,514 scan flops, all on the 16 chains, among them
the drop's 47 registers. Not run here: the own scan shift simulation and
the views' checks, which run in ``make signoff`` (r13).
