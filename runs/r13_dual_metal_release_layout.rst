r13: SIGNOFF PASS on the metal-only revision of release 1.1's base
==================================================================

After r11 the spares' supplies were connected at placement (0105ed2), which
moved the base's placement, so the change was mapped and routed again on the
base of r12 and signed off whole with ``--record`` (37 minutes, 14 cores).
The mapping took the same 250 spares by family as in r11.

::

    PASS  frozen       4 of 4 items passed     (base_layers, pins, pin_order, outline)
    PASS  equiv        6 of 6      PASS  rtl          7 of 7
            note: not a full proof: 163 of 50145 compare points rest on 20000
            random cycles (u_cand.factor_direct_bwd[10], ... and 160 more)
    PASS  slack       42 of 42     PASS  electrical  13 of 13
    PASS  gatesim     24 of 24     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3
    SIGNOFF PASS mataura_imd_dual_metal: 30 passed; not applicable: antenna,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (584b8f9)
     - r13 (0105ed2)
   * - setup slack, func, SS / TT / FF (ps)
     - +41.5 / +187.1 / +240.2
     - +42.2 / +172.9 / +229.3
   * - hold slack, func, SS / TT / FF (ps)
     - +27.4 / +15.8 / +8.2
     - +27.1 / +15.8 / +6.8
   * - shift setup SS, hold FF (ps)
     - +146.4, +8.2
     - +164.5, +6.8
   * - clock insertion at SS, skew, port-register skew (ps)
     - 356.4, 20.0, 6.7
     - 355.5, 19.7, 6.3
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 414
     - 0, 0, 0, 0; 414
   * - power on the workload, TT (mW)
     - 100.2
     - 100.1

The GDS differs from the base's of r12 on M2 to M7 and V1 to V6 only, with
all 217,616 placed instances where they were (``make gds-diff``). The scan
census counts 16,514 scan flops on the 16 chains and none off them, and the
shift simulation passed on the routed netlist (16 chains, 1,178 shifts). The
record renewed the revision's 15 figures in runs/signoff.csv. Placed cells
by kind are in record r12.
