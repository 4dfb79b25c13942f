r12: SIGNOFF PASS on release 1.1's base, with spares
====================================================

The base with its 1,260 spare cells (commit 0105ed2; later commits change
documents only) was signed off whole with ``--record``, in 36 minutes on 14
cores. A clean clone of cb7a1f1 rebuilt this routed DEF and the views in
views/base bit for bit, and release 1.0's base (``make SPARES=0``) bit for
bit as r08's.

::

    PASS  frozen       3 of 3 items passed     (pins, pin_order, outline against release 1.0)
    PASS  rebuilt      8 of 8 items passed     (views/base, shift models included)
    PASS  slack       42 of 42     PASS  electrical  13 of 13
    PASS  equiv        6 of 6      PASS  rtl          7 of 7
    PASS  gatesim     24 of 24     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3
    PASS  lvs          7 of 7      PASS  crossings    7 of 7
    SIGNOFF PASS mataura_imd: 30 passed; not applicable: antenna, levels,
    faults, record

The frozen check compares with release 1.0's routed base, so its counts of
cells added, removed, resized and moved (5,278, 1,249, 12,546 and 30,221) are
those of a new placement in the same outline, pins and pin order, which is
all that it holds. The spares' unconnected outputs and tied inputs drew no
finding from the structure check, so no ``[[allow]]`` row names them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r08)
     - Release 1.1 (r12)
   * - setup slack, func, SS / TT / FF (ps)
     - +24.3 / +162.4 / +224.5
     - +41.8 / +173.0 / +229.1
   * - hold slack, func, SS / TT / FF (ps)
     - +27.8 / +16.2 / +7.4
     - +26.6 / +15.8 / +7.0
   * - shift setup SS, hold FF (ps)
     - +361.0, +7.4
     - +395.5, +7.0
   * - clock insertion at SS, skew, port-register skew (ps)
     - 324.5, 24.3, 7.9
     - 354.7, 19.8, 6.2
   * - placed cells, cell area (um2)
     - 82,978, 13,147
     - 87,007, 13,587
   * - utilization, plan's definition
     - 43.4%
     - 44.8%
   * - power on the workload, TT (mW)
     - 101.3
     - 102.9
   * - static IR drop
     - 1.76%
     - 1.76%
   * - SLVT share (vt-share)
     - 7.5%
     - 9.9%
   * - cycles a CU, workload
     - 512
     - 512
   * - coverage, lines and branches
     - 99.7%, 98.1%
     - 99.7%, 98.1%
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Setup rose by 17.5 ps against release 1.0 because repair now keeps a 15 ps
margin on every path and 50 ps on the factor registers, for the metal-only
change (plan, section Metal-only change). Those margins, the spares and the
spare flops' 182 sinks cost 440 um2 of cells, 2.4 points of SLVT share, 30
ps of clock insertion and 1.6 mW.

Placed cells by kind (``make cell-kinds``), for the three revisions:

.. list-table::
   :header-rows: 1

   * - Kind
     - Base (r12)
     - Dual, relaid (r07)
     - Dual, metal-only (r13)
   * - synthesized logic
     - 54,601
     - 52,633
     - 54,601
   * - scan flops
     - 16,332
     - 16,379
     - 16,332
   * - registers without scan, clock gates
     - 2, 66
     - 2, 66
     - 2, 66
   * - clock tree
     - 1,094
     - 809
     - 1,094
   * - hold buffers
     - 7,656
     - 5,627
     - 7,656
   * - repair buffers, repair logic
     - 5,093, 692
     - 5,428, 337
     - 5,093, 692
   * - ties
     - 211
     - 211
     - 211
   * - spares (of them used)
     - 1,260 (0)
     - 0
     - 1,260 (250)
   * - placed standard cells
     - 87,007
     - 81,492
     - 87,007
   * - fill, decap, taps (apart)
     - 53,773, 71,973, 4,853
     - 47,035, 70,194, 4,853
     - 53,773, 71,973, 4,853

The scan census counts 16,514 scan flops on the 16 chains and none off them
(16,332 from synthesis and 182 spares), and ``make scan-sim`` shifted through
every chain (1,178 shifts). The record renewed the base's 15 figures in
runs/signoff.csv; release 1.0's stay in r08 and r09.
