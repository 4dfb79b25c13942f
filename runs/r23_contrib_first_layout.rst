r23: the derivative's first placement, first layout and its tree
================================================================

Release 1.2's base and relaid dual revision, RTL unchanged, placed and laid
out in the derivative's 2:1 outline (273.51 x 136.62 um) as ``contrib`` and
``dual_contrib`` (plan, section "Release 1.4: a derivative in a 2:1
outline"), with the plan's first floorplan and pin table, release 1.2's flow
otherwise, at 909 ps with scan, clock gates, OCV and uncertainty in, 8
threads. The flow is commit f766ac3's; the tree's leaf clusters of the last
part are commits e0bbf5b and de1a712 (tools/layout_hooks.tcl, flow/config.tcl).
Release 1.2's base is the layout that r17 signed off, rebuilt from the same
flow; its placed figures were taken from its own 8_place.odb with the same
scripts.

First placement, beside release 1.2's base
------------------------------------------

``make place REVISION=contrib`` (timing-driven global placement, spares,
design repair), ``make check-floorplan``, ``make placement-figures`` and
``make endpoint-classes CLASS_LAYOUT=.../8_place.odb CLASS_SLACK=30`` (ideal
clocks, parasitics estimated from placement, SS). The trial global route is
flow/congestion.tcl (0.25 adjustment on every signal layer).

.. list-table::
   :header-rows: 1

   * - Figure
     - contrib (2:1)
     - release 1.2 base (4:1)
   * - die, core
     - 273.51 x 136.62, 272.43 x 135.54 um
     - 384.48 x 97.2, 383.40 x 96.12 um
   * - utilization, plan's definition (sign-off's count)
     - 41.6% (51.4%)
     - 41.8% (51.6%)
   * - peak cell density, 10 um bins of the free core
     - 67.4% at (141, 11) um, south middle by the AHB pins
     - 61.5% at (41, 51) um, the forward interpolator
   * - trial global route: usage, overflow
     - 18.32%, none
     - 18.24%, 15 (3 horizontal), at the north pin row
   * - tightest routing area
     - 90% at (37.6, 87.8) um, inside the forward interpolator, so no pin
       entry is above 90%
     - 97% at (209.8, 94.6) um, the north pins' entry
   * - worst setup slack at SS, ideal clocks (TNS)
     - -84.9 ps (-0.18 ns), 4 endpoints
     - -4.5 ps (-0.005 ns), 1 endpoint
   * - nets between the forward group and the centre units: count, HPWL,
       mean
     - 276, 3,260 um, 11.8 um
     - 181, 4,117 um, 22.7 um
   * - the same for the backward group
     - 243, 4,560 um, 18.8 um
     - 144, 3,357 um, 23.3 um

The endpoints within 30 ps at placement, by class (wire share of the data
path's delay in brackets): in the derivative u_interp_bwd's own sums
(-84.9 ps, 1% wire), u_cand's scaling (-4.2 ps, 1%), u_interp_fwd's own
sums (+20.8 ps) and u_decide's overhead counter (+29.0 ps); in release
1.2's base u_interp_bwd's sums (-4.5 ps), u_cand's scaling (+4.4 ps),
u_interp_fwd's sums (+15.3 ps), u_decide's counter (+23.0 ps) and u_decide
into u_cand's medians (+28.9 ps). The two failing endpoints in the
derivative are one adder chain of u_interp_bwd ending in a gate that drives
16 fF to pred_pixels[9]: logic depth and drive, not the floorplan.

The picture (``make picture``) shows the plan's bands: the forward
interpolator under the north-west banks down to the south edge, the
backward one under the north-east banks, u_cost, u_cand, u_decide and u_seq
in the middle column from the fill registers down to the south edge, the
stores in the south-west inside the forward interpolator's area. The
placer, with no fence, kept the four centre units together and put u_regs
and the synchronizers by the AHB pins. Nothing called for a move: no pin
entry is congested, the units that R32 names sit together, and the worst
paths are inside units with 1% wire. The first floorplan was therefore kept
as it stands.

Before and after the tree stage's repair (R32)
----------------------------------------------

The tree stage's database before its repair (``make endpoint-classes``,
propagated clocks, SS), classes of the four centre units and the worst:

.. list-table::
   :header-rows: 1

   * - Class
     - contrib: WNS (ends, wire share)
     - release 1.2 base
   * - u_decide to u_cand (symmetric loop into the medians)
     - -7.8 ps (11, 1%)
     - -19.1 ps (20, 2%)
   * - u_seq to u_cand (CU start)
     - no failing endpoint
     - -19.7 ps (13, 2%)
   * - clock-gate enable, u_cost to u_decide
     - -67.4 ps (12, 2%)
     - -62.1 ps (11, 2%)
   * - u_interp_bwd to u_interp_bwd
     - -145.2 ps (123, 1%)
     - -48.8 ps (85, 1%)
   * - u_interp_fwd to u_interp_fwd
     - -71.0 ps (109, 1%)
     - -62.3 ps (157, 1%)
   * - u_cand to u_cand
     - -64.1 ps (109, 1%)
     - -34.0 ps (60, 1%)
   * - all: endpoints, WNS, TNS
     - 387, -145.2 ps, -7.14 ns
     - 394, -62.3 ps, -5.83 ns

The loop and the CU start into u_cand, which R32 feared would lose 80 to
115 ps to distance, are better than in the 4:1 outline, and the cost unit's
sums into the decider's gate enables are as before; every class has 1 to
3% wire. u_interp_bwd's -145.2 ps is the adder chain above, with its
capture register clocked 56 ps before its launch (354 against 298 ps): the
tree's skew between the interpolator's core and its output registers by
the cost unit. The tree stage's repair closed every class: +17.7 ps setup
and +26.8 ps hold at SS, +10.0 ps hold at FF.

First layout
------------

``make layout``, then ``signoff run signoff/mataura_imd_contrib.toml``
(whole, not recorded) and ``make power-census``:

.. list-table::
   :header-rows: 1

   * - Figure
     - contrib, first layout
     - dual_contrib, first layout
     - release 1.2 base (r17)
   * - clk tree (the builder's): leaf buffers, insertion at SS, skew
     - 780, 329 to 344 ps, 15.4 ps (tree report)
     - 723, 320 to 342 ps, 21.9 ps
     - 788, 394 to 413 ps, 18.9 ps
   * - port registers' spread at SS (``make clock-report``, bar 45.5 ps)
     - 13.1 ps (src)
     - not run
     - 17.5 ps (wfill)
   * - global route: usage, overflow, tightest
     - 20.06%, 1 (M2, inside u_interp_fwd at (38, 88) um), 100% at
       (102.6, 133.4) um over bank F3, west of the fill pins
     - 19.79%, none, 90% at (63.8, 88.9) um
     - 19.82%, none, 107% at (209.8, 82.1) um
   * - setup / hold at SS, hold at FF (flow)
     - +19.5 / +27.4, +10.1 ps
     - +19.3 / +28.1, +10.3 ps
     - sign-off +19.8, +8.4 at FF
   * - DRC after routing
     - 0
     - 0
     - 0
   * - sign-off, whole run
     - SIGNOFF FAIL, 28 passed: setup +22.0 ps, hold +8.4 ps at FF,
       IR 1.69%, die 273.51 x 136.62 um; failed: goals (cells' power
       30.18 mW against 30.02) and record (no row yet)
     - not run
     - SIGNOFF OPEN (its own goals)

The pins were frozen at this first layout: it routed with no overflow at
any pin entry (the one overflowed edge is inside the forward interpolator)
and met every port budget after the tree (the sign-off's port checks
passed). The pins of every later layout are these (the routed DEF's PINS
section is equal), and views/contrib keeps the abstract.

The cells' power: why the derivative's tree did not get cheaper
----------------------------------------------------------------

``make power-census`` of the first layout against release 1.2's base (mW,
on the workload at TT):

.. list-table::
   :header-rows: 1

   * - Group
     - contrib, first layout
     - release 1.2 base
   * - clock tree (of it tree buffers, trunk)
     - 5.870 (5.526, 0.035)
     - 5.822 (5.456, 0.055)
   * - registers
     - 12.583
     - 12.523
   * - combinational logic
     - 8.602
     - 8.541
   * - hold buffers (count)
     - 0.119 (3,042)
     - 0.131 (3,193)
   * - repair buffers (timing repair count)
     - 2.783 (4,667)
     - 2.771 (4,773)
   * - spares (count)
     - 0.223 (1,224)
     - 0.226 (1,242)
   * - cells' part
     - 30.180
     - 30.013

By unit the rise is in the interpolators (u_interp_bwd +0.26 mW, of it
+0.09 on its tree and +0.10 in repair buffers; u_interp_fwd +0.12); every
other unit is within 0.05 mW. The plan expected less insertion and less
tree power from the south-middle pin. Insertion fell as expected (326 ps
mean at SS against 392), but the tree's power did not: the trunk is 0.035 mW
and the way from the pin is a small part of the tree; the leaf level sets
its power, and the tree builder made 780 leaf buffers for 16,381 registers
(release 1.2: 788), with 36,775 um of clock wire against 36,203, and more
of its buffers at 12x (570 against 521). The register rows and the
interpolators' spread, not the outline's aspect, decide the leaves. The
wires also grew by 0.9% (525,062 against 520,400 um; wire capacitance 76.2
against 74.6 pF), which the registers' and logic's switching shows.

Three ways to take the 0.17 mW back were weighed: the tree's leaves, the
placement's spread of the interpolators, and the repair's buffers. The
tree was tried first because it is the largest group that the outline
should have made cheaper. Trials of the tree stage alone from the same
placement (the tree builder's options, each ``9_cts.odb`` estimated by
``make power-estimate`` at TT on the sign-off's activity; the estimate reads
about 0.35 mW above the sign-off on the routed layout):

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf buffers
     - Slew at a register, SS
     - Setup / hold at SS after repair (ps)
     - Tree (mW)
     - Cells (mW)
   * - the builder's own clusters (first layout)
     - 780
     - 45.2 ps
     - +17.7 / +26.8
     - 6.109
     - 31.056
   * - up to 40 registers within 40 um
     - 776
     - 44.5 ps
     - +27.9 / +27.0
     - 5.863
     - 30.830
   * - up to 64 within 80 um
     - 656
     - 61.0 ps
     - +24.1 / +23.9
     - 5.424
     - 30.326
   * - up to 64 within 60 um (kept)
     - 672
     - 60.2 ps
     - +26.8 / +27.3
     - 5.466
     - 30.346
   * - up to 64 within 120 um
     - 655
     - 61.4 ps
     - +23.3 / +17.4
     - 5.380
     - 30.317
   * - up to 48 within 80 um
     - 789
     - 48.8 ps
     - +17.3 / +26.6
     - 6.507
     - 31.356
   * - slew aim 70 ps
     - 802
     - 68.7 ps
     - +1.9 / +21.4
     - 5.570
     - 30.520
   * - load ratio 1.2
     - 831
     - 75.0 ps
     - +20.5 / +16.2
     - 6.018
     - 31.057

Clusters of up to 64 registers within 60 um were kept: 14% fewer leaf
buffers, the tree 0.64 mW cheaper at the tree stage, setup and hold at SS
no worse, and the registers' clock slew at 60 ps at SS, which is about
42 ps at TT against the sign-off's 60 ps bar for ASAP7 (the larger spans
gain 0.03 mW more and give up 10 ps of hold). The registers' internal
power did not rise with the slower edges (12.680 against 12.681 mW). The
setting is the derivative's only (``cts_sink_cluster`` in flow/config.tcl);
the released revisions keep the builder's own clusters. Routed and
finished, the derivative's base estimates 29.73 mW against 30.53 mW for the
first layout, and both revisions were laid out again with it (r24); the
other two ways were not needed.
