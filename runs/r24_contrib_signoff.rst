r24: the derivative's two revisions signed off
==============================================

Both derivative revisions laid out with the leaf clusters of r23 (``make
layout REVISION=contrib`` and ``REVISION=dual_contrib``, 8 threads each, the
flow of commit de1a712), their views built and kept (``make views-update``,
914eda0, with check-lef-bad of 3ef10a0), then each signed off whole with
the record and its own steps (``make signoff-revision REVISION=...
SIGNOFF_FLAGS=--record``; runs/signoff.csv rows in 7326d6b). The base was
then signed off again on the same built folder with the release bars
(``signoff run signoff/mataura_imd_contrib.toml --release``, run from the
recipe of ``make signoff-revision`` on the built folder). The layouts are
those that the tree trials of r23 chose: the base's power estimate equals
the kept trial's (29.73 mW).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS mataura_imd_contrib: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mataura_imd_dual_contrib: 30 passed; not applicable: antenna, levels, faults, record
    (contrib, --release)
    PASS  rebuilt      8 of 8 items passed
    PASS  lock         3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mataura_imd_contrib: 30 passed; not applicable: frozen, antenna, levels, faults

The goals of both: 512 cycles a CU (at most 563), die area 37,367 um2 (at
most 37,372), width 273.51 um and height 136.62 um (within 0.01 um of the
limits' figures), cells' power 29.33 mW (at most 30.02) and 26.60 mW (at
most 27.52 by the dual configuration, 30.02 by the limits). The base's
configuration freezes nothing (it cannot freeze against itself, R30); its
rebuilt check compares the built views with views/contrib, whose abstract
holds the pins frozen at r23's first layout. The dual's frozen check
compares pins, pin order and outline with the derivative base's routed DEF.

Own steps (``make signoff-revision``), every one ``ok`` except the base's
check-views on its first pass: check-lef-bad spoiled clk from M4 to M5, and
the derivative's clk is on M5, so the case spoiled nothing and failed as a
check that cannot fail must. It now moves clk from its own layer to another
(3ef10a0), and ``make check-views REVISION=contrib`` passed, both bad cases
failing as they must. The steps, base: check-floorplan (the derivative's
edges, clk 0.009 um from the middle of the south edge), scan-sim,
scan-sim-bad, scan-census, scan-census-bad, sim-xcheck, clock-report,
check-views, cell-kinds, spare-census, spare-census-bad, endpoint-classes,
register-slack, register-slack-bad, equivalence-routed (EQUIVALENT),
power-census, power-census-bad, vt-share; the dual: the same without the
bad cases, with dual-sim-lanes, sim-dual and dual-unit. ``make
check-lef-pair REVISION=contrib PAIR_REVISION=dual_contrib`` is run by
``make signoff`` (r25).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - contrib
     - dual_contrib
   * - setup at SS, func (ps)
     - +16.7
     - +22.4
   * - hold at FF, func (ps); worst
     - +6.0; a spare flop's QN into u_cand's scaling product's scan input
     - +9.9
   * - shift at SS: register setup, rst_n recovery (ps)
     - +652.7, +539.1
     - +621.1, +444.7
   * - clock at SS: insertion, skew, port-register spread (ps)
     - 310.7, 48.6, 15.5 (bar 45.5)
     - 315.6, 39.5, 12.2
   * - registers' clock slew at TT (ps; bar 60)
     - 39.9
     - 39.9
   * - cells' power, TT (mW); total; leakage
     - 29.33; 99.39; 1.340
     - 26.60; 96.58; 1.342
   * - static IR drop
     - 1.69%
     - 1.67%
   * - placed cells; SLVT
     - 80,968; 3.0%
     - 78,293; 3.5%
   * - hold buffers; timing repair buffers
     - 2,444; 4,582
     - 2,298; 4,260
   * - spares (clusters, farthest logic cell)
     - 1,224 (52, 34.0 um), the plan's mix exactly
     - 1,206 (51, 33.9 um), the plan's mix exactly
   * - scan flops on the 16 chains
     - 16,510 of 16,510
     - 16,555 of 16,555
   * - routed signal wire (um)
     - 524,709
     - 520,581
   * - coverage, lines and branches; mutants
     - 99.7%, 95.4%; 26 of 30, 18 of 20
     - 99.7%, 95.4%; 26 of 30, 18 of 20
   * - DRC
     - 0
     - 0

The derivative's base against release 1.2's base
------------------------------------------------

Release 1.2's base is r17's layout and sign-off; its census is r17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - contrib (2:1)
     - release 1.2 base (4:1)
     - Against the plan's expectation
   * - routed signal wire (um); wire capacitance (pF)
     - 524,709; 76.2
     - 520,400; 74.6
     - longer by 0.8%: the interpolators stand under their bank groups down
       to the south edge; the centre nets are shorter (r23)
   * - insertion at SS, sign-off (ps)
     - 310.7
     - 367.2
     - less, as expected
   * - skew at SS, sign-off (ps)
     - 48.6
     - 36.7
     - more: leaf clusters of up to 64 registers within 60 um
   * - tree power (mW): tree buffers, trunk
     - 5.24: 791 buffers 4.89, trunk 0.04
     - 5.82: 947 buffers 5.46, trunk 0.06
     - less, but from the leaf clusters; with the builder's own clusters
       the derivative's tree took 5.87 mW (r23)
   * - repair buffers: timing repair count; power (mW)
     - 4,582; 2.60
     - 4,773; 2.77
     - fewer: the tree stage's repair had less to do
   * - hold buffers: count; power (mW)
     - 2,444; 0.06
     - 3,193; 0.13
     - fewer, with the scan chains ordered along fewer leaves
   * - cells' power by group (mW): registers, logic, tree, repair, hold,
       spares apart
     - 12.58, 8.63, 5.24, 2.60, 0.06; spares 0.22
     - 12.52, 8.54, 5.82, 2.77, 0.13; spares 0.23
     - the registers and logic switch more wire
   * - cells' part (mW)
     - 29.33
     - 30.01
     - -2.3%
   * - peak cell density at placement, 10 um bins
     - 67.4%, south middle by the AHB pins
     - 61.5%, the forward interpolator
     - no expectation stated; legal and routed without overflow
   * - global route: usage; overflow; tightest area
     - 20.02%; none; 96% at (166.4, 133.4) um over bank B3, east of the
       fill pins
     - 19.82%; none; 107% at (209.8, 82.1) um
     - no pin entry among the tightest
   * - setup at SS; hold at FF (ps)
     - +16.7; +6.0
     - +19.8; +8.4
     - hold lower with the larger skew, still met

The relaid dual revision at 1.1 GHz in the 4:1 outline had 27.28 mW without
spares (r17); the derivative's dual has 26.60 with 1,206 spares (0.22 mW).

What failed or went unchecked
-----------------------------

- The base's check-views failed once, as described above (its bad case
  could not spoil the derivative's clk), and passed after the fix.
- ``make clock-report`` estimates the tree from placement: it gives 61.0 ps
  of skew for the base where the sign-off reads 48.6 ps on the extracted
  layout.
- The release bars were applied to the dual revision only by ``make
  signoff`` (r25), not on this built folder.
