r02: interpolator and SATD lanes rebalanced
===========================================

Run r01 missed 909 ps by 97.6 ps at placement, with every failing path inside
the interpolators, the SATD lanes and the candidate generator (r01). This run
(commit 19c4bf5, ``make place``, 5 threads) has the RTL fixes for the first two.

Cause and fix
-------------

In the interpolator one flop selected the window-row half for about 960
multiplexers, and one-hot phase selects did the same for every column and
lane. The vertical and horizontal filters ended in full carry-propagate adds,
so a 20-deep ripple sat in front of the sample registers. Now the second half
row reuses the columns it shares with the first, which cuts the half
multiplexers to 512, and the selects are held in per-column and per-lane
copies. Both filters leave their sums in carry-save form for the next stage,
the 57 and 19 taps come from small multiples, and the rounding constant rides
on the vertical samples. Every other history row is stored inverted, which
saves the inverters of the flops' inverted outputs.

In the SATD lanes each residual row now goes straight into a running column
transform in carry-save form, and the 16 magnitudes are summed in carry-save
form over two stages. The decision unit registers the CU's lambda and
partition enables at its last compare. No latency changed, and the testbench,
the units' own benches and the equivalence check pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - cells (synthesized)
     - 80,488
     - 72,688
   * - cells, each interpolator
     - 25,635 / 26,324
     - 21,931 / 21,975
   * - flops
     - 15,252
     - 16,334
   * - cell area (um2)
     - 11,382
     - 11,077
   * - placed WNS (ps)
     - -97.6
     - +3.6
   * - placed TNS (ns)
     - -12.68
     - 0.00
   * - die (um)
     - 393.8 x 99.4
     - 389.3 x 98.3
   * - utilization, plan's / sign-off's
     - 40.3% / 49.9%
     - 40.3% / 50.1%
   * - SLVT share of placed cells
     - not measured
     - 5.5%

Hold at placement (-8.0 ps, ideal clocks) is on the scan_in paths into the
first flop of a chain, which hold repair after the tree takes. A trial global
route shows 9 over-full edges, all where the mvin pins enter over the vector
store. The floorplan and placed checks pass. Placement moves the worst slack
by about 40 ps from seed to seed, so +3.6 ps is inside that noise. Not run:
clock tree, routing and sign-off on this commit.
