r27: the 32-bit-bank derivative's closure and sign-off
======================================================

The first layout of ``narrow`` (r26) met every sign-off check but the
cells' power, 30.432 mW against 30.02. This run records the trials that
closed it, the flow that was kept (commit d86e821, the settings of the
``memory`` section of flow/config.tcl), and the whole sign-off of both
revisions with ``--record`` on that flow, with their own steps. 8 threads
for layouts (6 or 7 where a sign-off ran beside), 7 and 8 sign-off cores.

Trials for the cells' power
---------------------------

The census of the first layout put the excess in the tree (+0.27 mW over
release 1.2's base, 0.11 mW of it the SRAM clock buffers' eight more pins),
the registers (+0.09) and the logic (+0.15), all in switching, with 2.9%
more wire. Three ways were tried in turn, each on the cause that the one
before left.

Tree stage alone, from the first placement (``flow/cts.tcl`` into a trial
folder with the tree builder's options overridden; each ``9_cts.odb``
estimated by ``make power-estimate`` at TT on the sign-off's activity, with
parasitics from placement; setup and hold at SS after the stage's repair):

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf buffers
     - Setup / hold at SS (ps)
     - Tree (mW)
     - Cells (mW)
   * - the builder's own clusters (first layout)
     - 724
     - +18.9 / +19.5
     - 6.335
     - 31.464
   * - up to 64 registers within 80 um
     - 895
     - +3.7 / +27.0
     - 6.545
     - 31.629
   * - up to 64 within 120 um
     - 888
     - +2.0 / +16.3
     - 6.055
     - 31.114
   * - slew aim 50 ps, own clusters
     - 813
     - +0.7 / +26.7
     - 6.304
     - 31.577

Routed and finished (``make layout``, then ``make power-estimate`` on
final.odb, estimate at TT):

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree (mW)
     - Cells, estimate (mW)
     - Flow's setup at SS after the finish (ps)
     - Sign-off's cells' power (mW)
   * - first layout: own clusters, density 0.55, factor reserve 50 ps
     - 6.088
     - 30.774
     - +17.3 (sign-off)
     - 30.432
   * - 1: release 1.4's clusters, up to 64 within 60 um
     - 6.101
     - 30.853
     - +18.0
     - not run
   * - 2: up to 64 within 120 um, no factor reserve
     - 5.800
     - 30.665
     - +19.0
     - not run
   * - 3: as 2, target density 0.62 (kept)
     - 5.414
     - 29.573
     - +17.6
     - 29.565

1. Release 1.4's clusters, which the plan counted on to repay the eight SRAM
   clock pins, made 943 leaf buffers against the builder's 724 in this
   outline and cost 0.08 mW more. Here the builder's own clusters are
   already larger than in the 2:1 outline (22.6 registers a leaf, against
   21.0 in release 1.4's first layout), and the 60 um span splits them
   (17.4 a leaf).
2. Clusters within 120 um gave the cheapest tree of the tree-stage trials,
   and the factor registers' 50 ps setup reserve, which serves a metal-only
   drop that release 1.5 does not deliver, was dropped, as in the 1.25 GHz
   grade (design review R28). The tree fell by 0.30 mW, but the registers'
   and the logic's switching rose by 0.11 mW, and the cells stayed at
   30.67 mW estimated.
3. The remaining excess is switching on longer wires. A target density of
   0.62 in place of 0.55 packs each unit tighter (peak bin 71.0% against
   63.5%), which took the routed wire from 535,430 to 510,266 um, 1.9% below
   release 1.2's base, and the tree to 787 tree buffers: 29.565 mW in the
   sign-off. The trial global route of this placement is less congested
   than the first (93% tightest, 11 overflowed edges, all at the stores'
   pin faces, against 97% and 25), and its worst setup at placement is
   -13.6 ps against -21.8 ps.

The dual revision was laid out with the same flow. Its first layout (the
first flow) passed every check up to the power check in a sign-off that was
stopped when the flow changed; its cells were not measured.

Sign-off
--------

``signoff run signoff/mataura_imd_narrow.toml --record`` and
``signoff run signoff/mataura_imd_dual_narrow.toml --record``, one after
the other, on the layouts of commit d86e821's flow (the views kept in
views/narrow and views/dual_narrow, commit ac74990):

.. code-block:: text

    PASS  frozen       3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=512 ... wire_length_um=5.1027e+05 power_mw=124.43 period_ns=0.909 setup_slack_ns=0.019431 hold_slack_ns=0.00839 ... cell_power_mw=29.565
    SIGNOFF PASS mataura_imd_narrow: 30 passed; not applicable: antenna, levels, faults, record

    PASS  goals        8 of 8 items passed
    figures: bench_cycles_per_cu=512 ... wire_length_um=5.1862e+05 power_mw=121.96 period_ns=0.909 setup_slack_ns=0.021664 hold_slack_ns=0.009222 ... cell_power_mw=27.093
    SIGNOFF PASS mataura_imd_dual_narrow: 30 passed; not applicable: antenna, levels, faults, record

Own steps, each ``ok`` on both (the lists of ``make signoff``): check-floorplan
(and its spoiled case on narrow), scan-sim and its broken chain, scan-census
(16,520 and 16,569 scan flops, all on the 16 chains), sim-xcheck,
clock-report, check-views, cell-kinds, spare-census (1,314 spares in 57
clusters and 1,332 in 58, the plan's mix exactly, farthest logic cell
35.3 um of 36), endpoint-classes, register-slack, equivalence-routed
(EQUIVALENT, 18 boxes compared at their pins), power-census, vt-share
(SLVT 2.7% of 80,912 and of 80,755 cells); on the dual revision also
dual-sim-lanes, sim-dual and dual-unit. check-lef-pair of each abstract
against release 1.0's: outline (384480, 97200) and all 485 pins equal,
``LEF CHECK PASS``.

Figures beside release 1.2's base
---------------------------------

Release 1.2's base from r17 and its census (in build/, rebuilt bit for bit
in r25).

.. list-table::
   :header-rows: 1

   * - Figure
     - narrow
     - dual_narrow
     - release 1.2 base
   * - setup slack, func, SS (ps)
     - +19.4
     - +21.7
     - +19.8
   * - hold slack, func, FF (ps)
     - +8.4
     - +9.2
     - +8.4
   * - shift at SS: register setup, rst_n recovery (ps)
     - +628.1, +302.3
     - +613.6, +290.9
     - +452.1, +339.9
   * - insertion, skew at SS (sign-off, ps)
     - 379, 33.1
     - 379, 57.0
     - 367, 36.7
   * - port-register spread at SS (ps; bar 45.5)
     - 12.2
     - 26.5
     - 21.0
   * - registers' clock slew at TT (ps; bar 60)
     - 40.8
     - 34.1
     - not measured
   * - static IR drop (estimate)
     - 1.75%
     - 1.75%
     - 1.75%
   * - cells' power on the workload, TT (mW; bound)
     - 29.565 (30.02)
     - 27.093 (27.52)
     - 30.013
   * - SRAMs: from their views, assumed (mW)
     - 58.86, 36.0
     - 58.86, 36.0
     - 34.01, 36.0
   * - power on the workload, TT (mW)
     - 124.43
     - 121.96
     - 100.02
   * - clock tree, of it SRAM clock buffers (mW)
     - 5.419, 0.337
     - 5.222, 0.346
     - 5.822, 0.224
   * - registers, logic, repair buffers, hold buffers, spares (mW)
     - 12.596, 8.592, 2.635, 0.085, 0.237
     - 11.396, 7.755, 2.347, 0.136, 0.239
     - 12.523, 8.541, 2.771, 0.131, 0.226
   * - hold buffers on SRAM inputs, scan inputs, register data inputs
     - 140, 1,352, 1,160
     - 119, 1,710, 1,431
     - 221, 1,488, 1,484
   * - routed signal wire (um)
     - 510,266
     - 518,624
     - 520,400
   * - cells placed, SLVT share
     - 80,912, 2.7%
     - 80,755, 2.7%
     - 2.7%
   * - trial global route at placement: tightest, overflowed edges
     - 93%, 11, none in a channel
     - not measured
     - 97%, 15
   * - aligner slack at placement / after the tree, forward (ps)
     - +208.2 / +124.6
     - not measured
     - +116.1 / -24.4
   * - SRAM read cycle at placement / after the tree, forward (ps)
     - +565.4 / +592.0
     - not measured
     - +584.3 / +606.2

Where a figure moved against the plan's expectation:

- The SRAMs' views read 58.86 mW on the workload, as the plan estimated
  (about 59 mW): each fakeram7_256x32 carries the whole clock and access
  energy of the 64-bit macro. With the assumed 2 mW a macro the block's
  power is 124.4 mW; the IR drop stays at 1.75% because the grid feeds the
  macros' M4 pins from the same straps and the drop peaks in the cell rows.
- The cells' power fell below release 1.2's base instead of rising by some
  tenths of a milliwatt: with the denser placement and the wider clusters
  the wire is 1.9% shorter and the tree has 787 tree buffers against 947.
  The SRAM clock buffers cost 0.11 mW more, as expected.
- Hold buffers fell from 3,193 to 2,652, and those on SRAM inputs from 221
  to 140 although 80 more inputs are timed. The clock is not the cause: the
  backward banks are clocked less early than in the base (5 to 14 ps before
  the registers' mean at SS, against 14 to 25 ps; the forward banks 31 to
  39 ps, against 30 to 45 ps). The data paths' part was not isolated; the
  first layout, with the base's density, took 243 on SRAM inputs (r26).
- The aligner did not lose slack to the wider spread (design review R36):
  at placement it reads +208.2 ps with 7% wire, better than the base's
  +116.1 ps.
- Shift register setup rose and rst_n recovery fell against the base; both
  are far from their bars and follow the placement of u_regs and the
  synchronizer.
- The dual revision's skew is 57.0 ps, against 33.1 in the base revision:
  the 120 um clusters gather registers of several gates in the dual's
  placement; its port-register spread stays at 26.5 ps of 45.5.
