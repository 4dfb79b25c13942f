r16: release 1.2's fixes, tried at layout
=========================================

The fixes of release 1.2 (plan, section "Release 1.2: power and area
recovery"), each laid out in full (synthesis to GDS, about four minutes on
8 threads) and judged by ``make power-estimate`` (the flow's power report
at TT on the workload's activity of one sign-off run, b12g-slack below,
about 1% above the sign-off's figure) and by the flow's own timing of the
routed layout. The census of release 1.1 (r15) came first; its expected
savings stood at 3.85 mW against the 4.93 mW of a 15% cut.

Trials on the base
------------------

Flow timing is the finish's extracted timing (setup at SS, hold at FF);
"estimate" is the cells' power of ``make power-estimate``. The trials were
laid out from the working tree on the commits named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Tree buffers
     - Hold buffers
     - Setup / hold (ps)
     - Cells' power (mW)
     - Taken
   * - flow changes alone: scan order, HB hold cells, RVT tree, SRAM
       clocks one level up
     - cf0d622
     - not counted
     - 2,833
     - +37.7 / +10.9 (sign-off)
     - 31.82 (sign-off)
     - yes
   * - b12g: the same with the 16 RTL clock gates of eco/power_gating.patch
     - 70b88aa
     - 947
     - 3,193
     - +39.0 / +8.7; sign-off +48.7 / +8.4
     - 30.61; sign-off 30.26
     - yes
   * - 4x to 8x cells at the sink clusters
     - 70b88aa
     - 1,498
     - 3,677
     - +40.4 / +8.7
     - 31.30
     - no
   * - a 12x RVT root for each gate's branch in place of the 24x LVT
     - 70b88aa
     - 909
     - 2,441
     - +37.6 / +7.4
     - 30.95
     - no
   * - repairs priced by the workload's power (the router's power test on
       a VCD of the ports from the simulator, slack spent on power, 1% of
       power worth 1% of area)
     - 70b88aa
     - 1,382
     - 3,779
     - +28.9 / +10.4
     - 31.59
     - no
   * - threshold recovery SLVT to LVT and LVT to RVT, 15 ps margin, each
       swap checked alone
     - 70b88aa
     - 947
     - 3,193
     - +11.3 / +8.6: under the margin
     - 30.21
     - no
   * - the same, swaps on paths left under the margin taken back
     - 70b88aa
     - 947
     - 3,193
     - +11.8 / +8.6
     - 30.23
     - no
   * - SLVT to LVT only, 20 ps, the factor registers' cones and the
       metal-only change's cones kept
     - 9c86704
     - 947
     - 3,193
     - +19.4 / +8.6
     - 30.36; sign-off 30.01 (r17)
     - yes

The 4x to 8x leaf cells drove smaller clusters, so the tree grew by half and
its power with it; the power-priced repair lined registers up for their
clock and built a larger tree. ``repair_timing -recover_power`` changed
nothing on the routed database and was not used.

The metal-only change on each base
----------------------------------

Each base was followed by ``make layout REVISION=dual_metal`` (about two
minutes), which derives the change, maps it onto the spares and routes the
touched nets. Flow setup at SS of the metal-only revision:

.. list-table::
   :header-rows: 1

   * - Base
     - Spares, nets routed
     - Setup (ps)
     - Worst path
   * - flow changes alone (cf0d622, release 1.1's derivation)
     - 251, 348
     - +1.2
     - hclk to clk spare path of the held set
   * - gated base, release 1.1's derivation
     - none
     - not laid out
     - the mapping stopped: no spare of family OA222 for the gated drop's
       cone
   * - gated base, gates rewritten into the spare mix (57a4ff6)
     - 259
     - -33.6
     - dist_bwd[5] through a reach buffer (69.6 ps) and the factor select
       into the factor multiplier
   * - the same without reach buffers before the fast group's gates
     - 259, 356
     - +17.1
     - the factor path
   * - threshold recovery with both steps, reserve not applied (the finish
       lacked SPARES)
     - 259
     - -119.5
     - the factor path, slowed by the recovery
   * - the reserve applied
     - 259
     - -72.3
     - the factor path
   * - the factor registers' cones kept
     - 259
     - -48.7
     - reset through the change's new AND2, INVx1 and OA332 into a new
       register
   * - SLVT to LVT only, factor cones kept
     - 259
     - -13.0
     - reset through u_regs and the change's BUFx2 and AO32 into
       pending_fwd2[5]
   * - SLVT to LVT only, factor cones and the change's own cones kept
       (9c86704)
     - 259, 356
     - +6.9
     - a base path (cu_start into median_bwd_q) under the change's load

So a recovery that takes the slack of the paths that the metal-only change
lengthens breaks that change: release 1.2 keeps those cones, derived from
the two synthesized netlists on the routed base before the finish
(``eco/derive_patch.py --taps``: 57 drivers and 18 moved loads), and swaps
SLVT to LVT only.

The census after
----------------

``make power-census`` on r17's base (sign-off run of commit ec43245, see
r17), against r15's on r12:

::

    Group (mW)              r12 (1.1)   r17 (1.2)
    clock tree                  6.763       5.822   947 tree buffers, 82 gates
    registers                  13.736      12.523   16,334 flops, 14,920 behind a gate
    combinational logic         8.829       8.541
    repair buffers              2.769       2.771   4,773 timing repair, none within the 15 ps margin
    hold buffers                0.509       0.131
    spares                      0.229       0.226
    cells' part                32.835      30.013   leakage 0.095 / 0.051

    Hold buffers by protected pin   r12     r17
    SRAM input                      330     221
    scan in                       5,824   1,488
    register D                    1,502   1,484
    all                           7,656   3,193

Free-running registers whose output toggles in under 10% of cycles fell from
2,191 flops (2.76 mW) to 1,193 (1.48 mW). The expected saving of what is
left, by the census's classes, is 1.75 mW.
