Mataura-IMD releases
====================

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder, hardened as one flat block, ``mataura_imd``, in ASAP7. This
document holds each release's figures and runs, newest first, with its
targets against the measured results and its open items. The README holds
only the current summary. Every figure names the run in runs/ that measured
it, and runs/README.rst holds the table of runs.

Release 1.7
-----------

Release 1.7 mends two faults of the RTL in every revision and lays each
revision out again once, in its frozen outline and pins (Mataura-IMD plan,
section "Release 1.7: the AVS2 derivations and the commit handshake in every
revision"). The symmetric mirror, the dual step's second vector and both
direct vectors are now AVS2's derivations (design review R42), and the
commit handshake has a defined state after reset, with or without a running
core clock (R43). The metal-only revisions are derived again onto the new
``base`` and ``narrow``. Release 1.7 is commit 0fef465, on which ``make
signoff`` ran (r31); it started at 0a42a1b, which differs only in the
sign-off configurations' crossing list (below). doc/layout_routed.png and
the other routed pictures show the r31 layouts.

What was done, in order (run r31):

- The scaler takes a registered rounding term with its factor, and the
  reciprocal table holds floor(16384 / d); the model, the regenerated cases
  and the dual unit bench follow the plan, and fail on the earlier RTL (10
  of 12 base runs, 16 of 20 dual runs, 477 unit mismatches).
- hresetn returns the handshake to IDLE, a request is raised only while the
  acknowledge reads low, and the core reset masks the acknowledge. A new
  testbench (``make sim-commit``, ``sim-commit-dual``) runs every power-up
  state of the handshake and acknowledge; all eight runs fail on the
  earlier RTL and pass now.
- The interface and integration notes state the register port's behaviour
  after each reset, the 10-cycle bound on COMMIT_BUSY, unlisted bits, the
  byte-0 rule of the CTRL stall, when a commit belongs to the next picture,
  and the streams' first ready edge after rst_n.
- All eight relaid revisions closed at their first layout with the flow
  unchanged. The metal-only mapping changed three times (reach buffers
  after new gates, AO332s in AO222 form onto AO22 and AO32, cones mapped
  beside their registers): ``dual_metal`` closed, ``dual_narrow_metal``
  did not.
- The whole run found the core reset's path into the acknowledge
  synchronizer as an unlisted crossing on ``contrib`` and ``narrow``, the
  first two sign-offs. It was listed as a reset crossing (0fef465), the
  clone took that commit while the other lanes were still laying out, and
  both sign-offs were run again there.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (r31)
     - Setup at SS
     - Hold at FF
     - Cells' power against bound
     - IR drop
   * - ``base``
     - SIGNOFF OPEN, 29 checks, cells' power goal open
     - +16.3 ps
     - +10.9 ps
     - 30.21 against 27.9 mW
     - 1.75%
   * - ``dual_metal``
     - SIGNOFF OPEN, 29 checks, cells' power goal open
     - +8.5 ps
     - +10.9 ps
     - 27.57 against 25.57 mW
     - 1.75%
   * - ``dual``
     - SIGNOFF OPEN, 29 checks, cells' power goal open
     - +20.1 ps
     - +10.2 ps
     - 26.83 against 24.40 mW
     - 1.75%
   * - ``fast``
     - SIGNOFF PASS, 30 checks
     - +17.2 ps (800 ps)
     - +9.8 ps
     - 35.01 against 37.3 mW
     - 1.99%
   * - ``dual_fast``
     - SIGNOFF PASS, 30 checks
     - +21.3 ps (800 ps)
     - +4.6 ps
     - 32.09 against 32.6 mW
     - 2.00%
   * - ``contrib``
     - SIGNOFF PASS, 29 checks (frozen N/A)
     - +22.9 ps
     - +10.0 ps
     - 29.53 against 30.02 mW
     - 1.68%
   * - ``dual_contrib``
     - SIGNOFF PASS, 30 checks
     - +18.9 ps
     - +9.7 ps
     - 26.73 against 27.52 mW
     - 1.68%
   * - ``narrow``
     - SIGNOFF PASS, 30 checks
     - +22.4 ps
     - +8.0 ps
     - 29.87 against 30.02 mW
     - 1.76%
   * - ``dual_narrow``
     - SIGNOFF PASS, 30 checks
     - +22.0 ps
     - +8.9 ps
     - 27.17 against 27.52 mW
     - 1.75%
   * - ``dual_narrow_metal``
     - SIGNOFF FAIL, 28 checks: setup (listed) and slew, listed after
       the run
     - -162.9 ps
     - +8.7 ps
     - 27.29 against 30.02 mW
     - 1.76%

Every sign-off ran with ``--record``, so the record check is N/A and the
figures are runs/signoff.csv's new rows; the release bars were not run.
Coverage is 99.3% of lines and 94.8 to 94.9% of branches, and 90% of the
mutants in both sets, in every revision.

Open items of release 1.7:

- ``dual_narrow_metal`` misses setup by 162.9 ps at SS on the per-tag d_fwd2
  and ENABLE[8] registers, whose select comes from the late CU start, after
  three mappings and a derivation from the d_bwd siblings (r31); ten spare
  gate inputs exceed the 320 ps slew limit on the same mapping. Both stand
  in signoff/pending, and ``dual_narrow`` is the SoC's path.
- ``dual_fast``'s own Liberty check (``check-lib``) finds hrdata[4]'s hclk
  arc 15.7 ps later in the model than in the routed block at SS (1 of 925
  figures outside 5 ps or 2%); the model is pessimistic there, and the
  sign-off's rebuilt check, which compares the kept Liberty within 1%,
  passes.
- Release 1.2's three revisions stay SIGNOFF OPEN on their cells' power
  goals.
- The core reset's mask on the acknowledge and the refill wait of its
  synchronizer are not seen at the ports at the specified clocks (R44).
- The layouts of the release runs before r31 rebuild only at commit
  f3b955a; at this commit ``make rebuild-released`` checks r31's bases.

Release 1.6
-----------

Release 1.6 puts the dual-hypothesis drop onto release 1.5's ``narrow``
after its masks were made, in metal and via layers only, for the second
broadcast SoC's low-delay profile: ``dual_narrow_metal``, with
``dual_narrow``'s function on ``narrow``'s cells, fill, taps, outline and
pins (Mataura-IMD plan, section "Release 1.6: the dual drop on the
32-bit-bank derivative, in metal only"). ``dual_narrow`` stays the SoC's
fallback. The release also moves every routed layout out of CI into ``make
signoff`` and runs both in lanes. Release 1.6 is commit 03592cd, on which
the one-command ``make signoff`` ran (r30): the rules, scripts, configuration,
views and record row of b757232 to 03592cd. The commits after it add records
and documents only.
doc/layout_routed_dual_narrow_metal.png shows the routed revision with the
spares it uses (run r29).

What was done, in order (runs r29 and r30):

- CI runs in lanes with their own build folders and pinned threads; on an
  idle machine it took 872 s in five lanes (r29) and 452 s in six (r30,
  e46545d), against the 20 minutes aimed at.
- ``make signoff`` runs the four families in lanes side by side, each
  metal-only revision after its base, the sign-off command one revision at a
  time; from a clean clone it built and signed off all ten revisions as one
  command, exit 0, in 9,537 s, with ``dual_narrow_metal``, release 1.5's two
  and the grade's and 2:1 derivative's four giving SIGNOFF PASS with the
  release bars (r30).
- ``narrow``'s and ``dual_narrow``'s layouts were rebuilt at the release
  commit ac74990 and their digests recorded; ``make rebuild-released``
  rebuilt all thirteen released layouts bit for bit (r29), and the
  metal-only rules refuse a base that differs (``metal-base``,
  ``metal-base-bad``).
- The metal-only rules became a table of base, dual revision, memory set
  and base release run; r13's and r17's ``dual_metal`` came out bit for
  bit (r29).
- The taps on ``narrow``: the select's start param_step[1] at +27.9 ps and
  the factor inputs at +48.4 ps at SS, hold at least +14.2 ps at FF (r29).
- The first mapping failed the sign-off's equivalence on two u_regs
  registers: the derivation read a base net by its synthesized function,
  which repair had changed in the routed base. With the derivation reusing
  only nets whose driver computes the same function in the routed netlist,
  the mapping met every sign-off check at its first whole run: SIGNOFF PASS
  with the record, 30 checks (r29). No early copy and no clock move was
  needed.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - dual_narrow_metal
     - Status
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, slack >= 0
     - +18.9 ps (r29)
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +9.9 ps (r29)
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - setup +300.8 ps at SS, hold +9.9 ps at FF (r29)
     - met
   * - Port budgets and port-register skew
     - the specification's budgets; registers within 5% of the period
     - sdc, constrained and clocks checks pass; 12.8 ps of 45.5 (r29)
     - met
   * - Cells' power on the dual workload, TT
     - at most 30.02 mW (the derivative's limits)
     - 26.961 mW (r29; ``dual_narrow``: 27.093)
     - met
   * - Sustained throughput
     - at most 563 cycles a CU
     - 512 on the dual workload (r29)
     - met
   * - Base layers, outline, pins and pin order
     - ``narrow``'s, frozen; abstract equal to release 1.0's
     - frozen check passes against ``narrow``'s routed DEF; GDS differs on
       M2 to M7 and V1 to V6 only; abstract equal to ``narrow``'s (r29)
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.75% (r29, estimate)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - 0 DRC, 0 antenna in the ECO's routing; drc check passes (r29)
     - met
   * - Coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.7%, 95.4%; 26 of 30, 18 of 20 (r29)
     - met
   * - Scan
     - full scan, the drop's flops on the chains
     - 16,520 scan flops, all on the 16 chains; chains shift (r29)
     - met
   * - Equivalence with the RTL
     - proved
     - the sign-off's rtl and equiv checks pass (rtl with 167 points on
       random cycles, as it notes); the project's own check undecided
       (r29)
     - open (listed)
   * - Hand-off views
     - GDS, netlists, DEF, SPEF, SDC, LEF, Liberty at SS, TT and FF in
       both modes
     - built by make, kept in views/dual_narrow_metal, view checks pass
       (r29)
     - met
   * - Sign-off
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS, 30 checks with the record (r29); 31 with the release
       bars from a clean checkout in ``make signoff`` (r30)
     - met
   * - CI
     - under 25 minutes on an idle machine, 20 aimed at
     - 452 s (r30, e46545d)
     - met
   * - ``make signoff`` as one command
     - every revision of HEAD from a clean checkout
     - exit 0 in 9,537 s from a clean clone of 03592cd, four lanes, 166
       own steps and checks ``ok`` (r30)
     - met

Open items of release 1.6:

- The project's own equivalence of ``dual_narrow_metal``'s routed netlist
  against the dual RTL is undecided (r29), as for release 1.2's metal-only
  revision (r18).
- After the drop, ``narrow``'s fast spare group has 29 of its 75 cells
  left and no buffer, and u_cand's factor inputs keep 10.9 ps of setup on
  the flow's extraction (r29): a second metal-only change through the
  factor operand would have little room.
- Release 1.2's three revisions stay SIGNOFF OPEN on their listed cells'
  power goals (r30, as since r17).

Release 1.5
-----------

Release 1.5 is release 1.2's function with each window bank built from two
fakeram7_256x32 (the kit's 7-track family, which has no 256x64 single-port
macro), for a second four-engine broadcast SoC that reuses the broadcast
SoC's slot. It keeps release 1.0's outline (384.48 x 97.2 um), pins and pin
order and the 1.1 GHz grade's clocks, corners, modes and port budgets, and
adds two revisions: ``narrow``, the base, and ``dual_narrow``, the
dual-hypothesis revision laid out afresh, both with the spare plan
(Mataura-IMD plan, section "Release 1.5: the window banks in 32-bit
macros"). The bank change is eco/narrow_banks.patch on top of
eco/power_gating.patch; rtl/ stays as released. The block has 18 macros.
Release 1.5 is commit ac74990: the patch, model, configurations, flow,
scripts and make rules of 11cef6c to d86e821, and the views and record
rows that ac74990 adds. The commits after it add records, documents and
the ``make sram-hold`` analysis, which no layout uses.
doc/layout_routed_narrow.png shows the routed ``narrow`` (run r27).

The first floorplan was kept: 12 um pin channels inside each bank, the
halves facing each other, the strips where release 1.2 has them. Its
placement has no overflowed edge in a channel (the trial global route's 25
lie at the stores' pin faces, as in release 1.2's base), the flow's tapping
already taps both ends of every 8 um channel row piece, and the aligner,
whose inputs now spread over four channels, reads +164.0 ps at placement
against +116.1 ps in release 1.2's base (r26). The first layout met every
sign-off check but the cells' power, 30.432 mW against 30.02: the tree cost
0.27 mW more (0.11 mW of it the eight more SRAM clock pins) and the wires
were 2.9% longer. Release 1.4's leaf clusters cost more in this outline; a
target density of 0.62 with clusters of up to 64 registers within 120 um,
and no setup reserve on the factor registers, brought the cells to
29.565 mW, below release 1.2's base (r27). Both revisions gave SIGNOFF PASS
with the record, 30 checks each, and their own steps passed (r27).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - narrow
     - dual_narrow
     - Status
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, slack >= 0
     - +19.4 ps (r27)
     - +21.7 ps (r27)
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +8.4 ps (r27)
     - +9.2 ps (r27)
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - register setup +628.1 ps, rst_n recovery +302.3 ps (r27)
     - +613.6 ps, +290.9 ps (r27)
     - met
   * - Port budgets and port-register skew
     - the specification's budgets; registers within 5% of the period
     - sdc, constrained and clocks checks pass; 12.2 ps of 45.5 (r27)
     - the same; 26.5 ps (r27)
     - met
   * - Cells' power on the workload, TT
     - at most 30.02 mW (narrow, the limits), 27.52 mW (dual_narrow, its
       configuration)
     - 29.565 mW (r27)
     - 27.093 mW (r27)
     - met
   * - Sustained throughput
     - at most 563 cycles a CU
     - 512 (r27)
     - 512 (r27)
     - met
   * - Outline, pins and pin order
     - release 1.0's, frozen; abstract equal to release 1.0's
     - frozen check passes against release 1.0's routed base; check-lef-pair
       passes (r27)
     - the same (r27)
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.75% (r27, estimate)
     - 1.75% (r27, estimate)
     - met
   * - SLVT share
     - at most 35% of cells
     - 2.7% of 80,912 (r27)
     - 2.7% of 80,755 (r27)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - M2 to M7, 0 DRC (r27)
     - the same (r27)
     - met
   * - Coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.7%, 95.4%; 26 of 30, 18 of 20 (r27)
     - 99.7%, 95.4%; 26 of 30, 18 of 20 (r27)
     - met
   * - Scan
     - full scan
     - 16,520 scan flops, all on the 16 chains; chains shift (r27)
     - 16,569, all on the chains; chains shift (r27)
     - met
   * - Spare plan
     - the plan's mix by master and flavour, coverage distance
     - 1,314 in 57 clusters, the plan's mix exactly, farthest logic cell
       35.3 um of 36 (r27)
     - 1,332 in 58 clusters, 35.3 um (r27)
     - met
   * - Floorplan check
     - 18 macros, each half's orientation, a tap in each channel piece
     - passes; its spoiled case fails with 11 failures (r26, r27)
     - passes (r27)
     - met
   * - Equivalence with the RTL
     - proved
     - routed netlist EQUIVALENT (r27)
     - routed netlist EQUIVALENT (r27)
     - met
   * - Hand-off views
     - GDS, netlists, DEF, SPEF, SDC, LEF, Liberty at SS, TT and FF in
       both modes
     - built by make, equal to views/narrow, view checks pass (r27)
     - the same (views/dual_narrow, r27)
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks with the record (r27); 31 with the release
       bars from a clean checkout (r28)
     - the same (r27, r28)
     - met

Open items of release 1.5:

- CI with ``narrow``'s placement, floorplan check and early run takes 46.7
  minutes on this machine beside one sign-off (r28), against 25; the
  routed layouts have not left CI.
- ``make signoff`` of HEAD has not run to its end as one command; r28
  stopped it after release 1.2's three revisions and signed off release
  1.5's two by its per-revision step.

- The hold buffers on SRAM inputs fell from 221 to 140 against release
  1.2's base although 80 more inputs are timed (r27). ``make sram-hold``
  put the cause in the tree at the two small stores, not in the window
  banks or the data paths: in ``narrow`` the source store's clock arrives
  34.4 ps earlier and its launching registers' 12.4 ps later, so its 78
  inputs need no buffer where the base put 75, and the vector store's lead
  falls by 21 ps (r28). A tree-stage trial with the tree builder's own
  clusters instead of the 120 um ones gives back about half of the source
  store's fall (62 buffers on it again); the other half comes from the
  floorplan and placement, not split further (r28).
- ``dual_narrow``'s skew is 57.0 ps at SS (``narrow``: 33.1 ps), with the
  port registers within 26.5 ps of 45.5 (r27).
- No metal-only form of the 32-bit-bank derivative is delivered; its base
  carries the spare plan but no setup reserve on the factor registers.

Release 1.4
-----------

Release 1.4 is release 1.2's function in a 2:1 outline for a contribution
encoder that carries two engines. It keeps the 1.1 GHz grade's clocks, modes
and port budgets, and adds two more revisions of release 1.2's sources:
``contrib``, the base, and ``dual_contrib``, the dual-hypothesis revision
laid out afresh. Both carry the spare plan (Mataura-IMD plan, section
"Release 1.4: a derivative in a 2:1 outline"). The die is 273.51 x 136.62 um.
Window fill enters on the north edge, source pixels and vectors on the west,
and decisions leave on the east. Clocks, resets, AHB and scan use the south
edge, with clk at its middle. Release 1.4 is commit 37fdfc9 (flow, scripts,
make rules, configurations, views and pin table). runs/signoff.csv holds its
record rows from 7326d6b, and the commits after it add records and documents
only. doc/layout_routed_contrib.png shows the derivative's base in its 2:1
outline (run r24).

The first floorplan, with the bank groups in the north corners, the stores
in the south-west and the centre units together, was kept as the
placement, congestion map and paths showed it (run r23). No pin entry is
congested, and the loop into u_cand's medians and the CU start are better
than in the 4:1 outline (-7.8 ps and met, against -19.1 and -19.7 ps before
the tree's repair), with 1 to 3% wire in every class. The pins were frozen
at that first layout. Its cells' power was 30.18 mW against the bound of
30.02 mW. The tree did not get cheaper from the south-middle pin, because
its leaves, not the way from the pin, set its power. Leaf clusters of up to
64 registers within 60 um (the derivative's setting only) took the tree
from 5.87 to 5.24 mW and the cells' power to 29.33 mW (r23, r24).

Both revisions gave SIGNOFF PASS against the derivative's limits in whole
runs with the record (r24). The base passed with 29 checks, then 30 with the
release bars, and the dual revision with 30, its frozen check against the
derivative base among them. Setup at SS is +16.7 and +22.4 ps, hold at FF
+6.0 and +9.9 ps, the cells' power 29.33 of 30.02 mW and 26.60 of
27.52 mW, SLVT 3.0% and 3.5% of cells, and IR drop 1.69% and 1.67%. Every
own step passed on both, the routed netlists are EQUIVALENT to their RTL,
and the two abstracts are equal.

From a clean checkout of cc2a502 beside the working tree, with an empty
build folder and HOME, ``make signoff`` built and signed off every revision
as one command (run r25, 154 minutes, exit 0). The grade's and the
derivative's four, held to the release bars, each gave SIGNOFF PASS (31, 31,
30 and 31 checks, lock and record among them), and release 1.2's three gave
SIGNOFF OPEN on their listed goals. 112 own steps passed, the derivative's
two abstracts are equal, and every layout equals its release run's or r24's
bit for bit. ``make rebuild-released`` rebuilt all nine released layouts bit
for bit, r20's two of release 1.3 among them, and CI (.ci/run) passed from a
clean clone with an empty HOME: 23 steps, none failed, 19.1 minutes with the
derivative's placement, floorplan check and early run (r25).

Targets and results
~~~~~~~~~~~~~~~~~~~

The derivative's figures come from its whole sign-off runs with the record
of r24 (layouts from the flow of de1a712), which the clean-checkout run of
r25 reproduced bit for bit with the release bars.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (contrib)
     - Dual (dual_contrib)
     - Status
   * - Cells' power on the workload, TT (``power_mw - macro_power_mw``)
     - at most release 1.2's, 30.02 mW (contrib), 27.52 (dual_contrib)
     - 29.33 mW of 30.02 (r24)
     - 26.60 mW of 27.52 (r24)
     - met
   * - Hold buffers (``make cell-kinds``)
     - base at most half of release 1.1's, 3,828
     - 2,444 (r24)
     - 2,298 (r24)
     - met
   * - Leakage on the workload, TT
     - not higher than release 1.1's
     - 1.340 mW (r24)
     - 1.342 mW (r24)
     - met
   * - Power on the workload, TT
     - reported
     - 99.4 mW, of it 70.1 for the SRAMs (r24, estimate)
     - 96.6 mW (r24, estimate)
     - figure only
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, slack >= 0
     - +16.7 ps (r24)
     - +22.4 ps (r24)
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +6.0 ps (r24)
     - +9.9 ps (r24)
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - setup +652.7 ps, rst_n recovery +539.1 ps, hold +6.0 ps (r24)
     - setup +621.1 ps, rst_n recovery +444.7 ps, hold +9.9 ps (r24)
     - met
   * - Port budgets and port-register skew
     - the specification's budgets
     - sdc, constrained and clocks checks pass, port skew 15.5 ps of 45.5 (r24)
     - the same, 12.2 ps (r24)
     - met
   * - SLVT share
     - at most 35% of cells, and no higher than release 1.1's
     - 3.0% (vt-share, r24)
     - 3.5% (r24)
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.69% (r24, estimate)
     - 1.67% (r24, estimate)
     - met
   * - Sustained throughput
     - at most 563 cycles a CU
     - 512 (r24)
     - 512 (r24)
     - met
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 95.4% (r24)
     - 99.7%, 95.4% (r24)
     - met; the gating patch's kept load conditions add 16 unreachable branches (section Release 1.2)
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 18 of 20 (r24)
     - 26 of 30, 18 of 20 (r24)
     - met
   * - Scan
     - full scan
     - 16,510 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r24)
     - 16,555 scan flops, all on the chains; chains shift (r24)
     - met
   * - Outline, pins and pin order
     - 273.51 x 136.62 um, its own pins frozen at its first clean layout
     - 273.51 x 136.62 um, the die's width, height and area goals pass; pins frozen at the first layout (r23), the kept abstract rebuilt equal (r24)
     - frozen against the derivative base; abstract equal to it (check-lef-pair, r24)
     - met
   * - Spare plan
     - the plan's mix by master and flavour, coverage distance
     - 1,224 in 52 clusters, the plan's mix exactly, farthest logic cell 34.0 um (spare-census, r24)
     - 1,206 in 51 clusters, the plan's mix exactly, farthest logic cell 33.9 um (spare-census, r24)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - M2 to M7, 0 DRC (r24)
     - the same, 0 DRC (r24)
     - met
   * - Equivalence with the RTL
     - proved
     - routed netlist EQUIVALENT (``make equivalence-routed``, r24)
     - the same (r24)
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks with the record (r24); with the release bars SIGNOFF PASS, 30 checks (r24), and from a clean checkout (r25)
     - SIGNOFF PASS, 30 checks with the record (r24); with the release bars from a clean checkout SIGNOFF PASS, 31 checks (r25)
     - met

Open items
~~~~~~~~~~

The derivative has no open sign-off item.

- The derivative's margins. Its base holds hold at FF with +6.0 ps (release
  1.2's 4:1 base: +8.4 ps), the worst a scan hop from a spare flop into a
  chain. The larger leaf clusters raised the tree's skew from 36.7 to
  48.6 ps at SS, with the port registers' spread at 15.5 ps of 45.5 and the
  registers' clock slew at 39.9 ps of the sign-off's 60 ps at TT (r24).
  Its cells' power is 0.69 mW under the bound in the base and 0.92 mW in
  the dual revision.
- The derivative's wires. Routed signal wire is 0.8% longer than in the 4:1
  outline (524,709 against 520,400 um), most of it in the interpolators,
  which stand under their bank groups down to the south edge. The tree's
  saving more than covers it (r23, r24).
- The derivative has no metal-only revision. Its base carries the spares
  and the factor registers' reserve, so the dual drop could be made in metal
  on it, but release 1.4 delivers the dual revision laid out afresh only.

Release 1.3
-----------

Release 1.3 adds a 1.25 GHz speed grade (800 ps) for a three-engine encoder
SoC, in release 1.0's outline, pins and pin order, as two more revisions of
release 1.2's sources: ``fast``, the base, and ``dual_fast``, the
dual-hypothesis revision laid out afresh. Both carry the base's spare plan
(Mataura-IMD plan, section "Release 1.3: a 1.25 GHz speed grade"). Release
1.3 is commit 2d308ff (constraints, flow, scripts, configurations and
views), and the commits after it add records and documents only.
doc/layout_routed_fast.png shows the grade's base (run r19).

Release 1.2's flow and RTL closed both revisions at 800 ps with the flow's
own repair (run r19). Before the tree stage's repair, 894 endpoints of the
base and 994 of the dual revision failed at SS (WNS -88.7 and -144.6 ps).
All were logic of 12 to 26 cells in the interpolators, u_cand, the cost unit
and the decider's gate enables, and the repair's sizing and threshold choice
closed every class. No placement guidance and no RTL stage was needed, so
the symmetric loop and the latency table are release 1.2's and a CU takes
512 cycles. The grade's own shift constraints bound the crossings by 800 ps
as its limits ask.

``make signoff``, one command with the record (run r20, 117 minutes, begun
on 530f4b4; the grade's two ran on the code of 2d308ff, whose change touches
only the grade), built and signed off release 1.0's base, release 1.2's
three revisions and the grade's two. Release 1.2's three gave SIGNOFF OPEN
(29 checks passed, their listed goals on the cells' power open, every figure
as in r17), and ``fast`` and ``dual_fast`` gave SIGNOFF PASS with 30 checks.
Every own step passed, the routed netlists of both grade revisions are
EQUIVALENT to their RTL, and all five abstracts equal release 1.0's. The
grade's two were then signed off with the release bars (``--release``, run
r21): SIGNOFF PASS for both, 31 checks each, the record among them. The
grade meets setup at SS with +17.7 ps (base) and +15.4 ps (dual), hold at FF
with +9.3 and +10.1 ps, SLVT at 5.3% and 5.9% of cells, and the cells' power
at 35.04 of 37.3 mW and 31.49 of 32.6 mW. Release 1.2's three keep their
listed goals on the cells' power.

``make rebuild-released`` rebuilt r08's, r07's, r12's, r13's and r17's
layouts bit for bit (r21). CI (.ci/run) passed on 38b9186, the code of
release 1.3, from a clean clone with an empty HOME: 20 steps and none
failed, the grade's early run among them (21 minutes). From a clean checkout
of eac125f with an empty build folder and HOME, ``make signoff`` ran again
as one command (run r22, 93 minutes, exit 0), with the same verdicts, 76 own
steps passed, the record checks passed, and every layout equal to the
release runs' bit for bit.

Targets and results
~~~~~~~~~~~~~~~~~~~

The 1.25 GHz grade's figures come from the one-command ``make signoff`` of
r20 (its layouts are r19's), which also reproduced release 1.2's figures
exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (fast)
     - Dual (dual_fast)
     - Status
   * - Cells' power on the workload, TT (``power_mw - macro_power_mw``)
     - at most release 1.1's scaled to the clock, 37.3 mW (fast), 32.6 (dual_fast)
     - 35.04 mW of 37.3 (r20)
     - 31.49 mW of 32.6 (r20)
     - met
   * - Hold buffers (``make cell-kinds``)
     - base at most half of release 1.1's, 3,828
     - 3,087 (r20)
     - 3,317 (r20)
     - met
   * - Leakage on the workload, TT
     - reported
     - 1.371 mW (r20)
     - 1.367 mW (r20)
     - figure only
   * - Power on the workload, TT
     - reported
     - 114.5 mW, of it 79.4 for the SRAMs (r20, estimate)
     - 111.0 mW (r20, estimate)
     - figure only
   * - Core clock, setup at SS with 5% OCV
     - 800 ps, slack >= 0
     - +17.7 ps (r20)
     - +15.4 ps (r20)
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +9.3 ps (r20)
     - +10.1 ps (r20)
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - setup +535.3 ps, rst_n recovery +183.7 ps, hold +9.3 ps (r20)
     - setup +500.2 ps, rst_n recovery +155.5 ps, hold +10.1 ps (r20)
     - met
   * - Port budgets and port-register skew
     - the specification's absolute budgets, skew within 5% of 800 ps
     - sdc, constrained and clocks checks pass, port skew 20.7 ps of 40 (r20)
     - the same, 15.9 ps of 40 (r20)
     - met
   * - SLVT share
     - at most 35% of cells, and no higher than release 1.1's
     - 5.3% (vt-share, r20)
     - 5.9% (r20)
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.99% (r20, estimate)
     - 2.00% (r20, estimate)
     - met
   * - Sustained throughput
     - 512 cycles a CU
     - 512 (r20)
     - 512 (r20)
     - met
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 95.4% (r20)
     - 99.7%, 95.4% (r20)
     - met; the gating patch's kept load conditions add 16 unreachable branches (section Release 1.2)
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 18 of 20 (r20)
     - 26 of 30, 18 of 20 (r20)
     - met
   * - Scan
     - full scan
     - 16,516 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r20)
     - 16,561 scan flops, all on the chains; chains shift (r20)
     - met
   * - Outline, pins and pin order
     - frozen against release 1.0
     - frozen against release 1.0; abstract equal to the base's (check-lef-pair, r20)
     - the same (r20)
     - met
   * - Spare plan
     - the plan's mix by master and flavour, coverage distance
     - 1,278 in 55 clusters, the plan's mix exactly, farthest logic cell 34.8 um (spare-census, r20)
     - 1,260 in 54 clusters, the plan's mix exactly, farthest logic cell 35.2 um (spare-census, r20)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - M2 to M7, 0 DRC (r20)
     - the same, 0 DRC (r20)
     - met
   * - Equivalence with the RTL
     - proved
     - routed netlist EQUIVALENT, 1,198 points (``make equivalence-routed``, r19, r20)
     - the same (r19, r20)
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (r20); with the release bars SIGNOFF PASS, 31 checks (r21)
     - SIGNOFF PASS, 30 checks (r20); with the release bars SIGNOFF PASS, 31 checks (r21)
     - met

Open items
~~~~~~~~~~

The 1.25 GHz grade has no open sign-off item.

- Metal-fix headroom. The grade keeps the 15 ps repair margin, which covers
  an added load only, and drops the factor registers' 50 ps reserve
  (Mataura-IMD plan, section "Release 1.3: a 1.25 GHz speed grade"). u_cand's held and direct
  vectors, medians, scaling products and factor registers, u_seq's window
  buffer entries and accept beats, and u_decide's left and symmetric vectors
  are closed within 20 to 85 ps, where a metal fix cannot insert a gate
  (about 70 ps). 23% of u_cand's and 42% of u_seq's register inputs are in
  that range (``make register-slack``, r19; Mataura-IMD hand-off, section
  "The 1.25 GHz grade").
- The grade's ID. The ID register is the RTL's, so the 1.25 GHz grade reads
  as the 1.1 GHz grade of the same revision. Software tells them apart by
  the part, not the register map.
- Power. The grade's dual revision takes 31.49 mW of its 32.6 mW bound
  (3.4% below it), the base 35.04 of 37.3 mW. The grade was not tuned for
  power beyond release 1.2's flow. Its SLVT share is 5.3% and 5.9% of
  cells, and its extra power over release 1.2 is mostly the clock's (r20).

Release 1.2
-----------

Release 1.2 is a power and area respin of the base, with both
dual-hypothesis revisions built again on it, in the same outline, pins,
function and metal-only path. Release 1.2 is commit 9a89494 (RTL patch,
flow, scripts, configurations and views), and the commits after it add
records and documents only. Its base carries 16 more clock gates
(eco/power_gating.patch, applied to a copy of rtl/), scan chains ordered
along the clock tree, hold repair with the kit's delay cells, an RVT tree,
SRAMs clocked one tree level early and a threshold recovery on the routed
wires (Mataura-IMD plan, section "Release 1.2: power and area recovery").
doc/layout_routed.png shows the routed base in the frozen outline of
384.48 x 97.2 um (``make picture-routed``, run r17), and
doc/layout_routed_dual_metal.png the metal-only revision, with the 259
spares it uses in cyan (run r17).

Each revision was signed off whole with the record (run r17). All three gave
SIGNOFF OPEN, with 29 checks passed and one open, the goal on the cells'
power (``cell_power_mw = power_mw - macro_power_mw``), which is listed in
signoff/pending. The cells' power fell 8.6% in the base (32.84 to
30.01 mW), 5.0% in the relaid dual revision (28.71 to 27.28) and -9.0% in
the metal-only one (30.09 to 27.38), against the 15% of the goals. Three
attempts (the flow and the tree, RTL clock gating, threshold recovery and a
power-priced repair) are recorded in r16, and the target stays open. Every
other target of release 1.1 holds, and the base carries 3,193 hold buffers,
under its limit of 3,828 (7,656 in release 1.1). ``make rebuild-released``
rebuilt the four released layouts from this checkout bit for bit (r18).

Release 1.2 is therefore not signed off as a whole. With the release bars
(``--release``) nothing may be open, and the cells' power is. The whole
``make signoff`` target was not run as one command for release 1.2. r17 ran
its step for each revision (``make signoff-revision``) on the built release
1.0 base, and ``make check-lef-pair`` compared the three abstracts with the
base's. Release 1.3's one-command run (r20) signed off release 1.2's three
again with the same verdicts and figures. CI (.ci/run) passed on ba3bc13
from a clean clone with an empty HOME, 19 steps and none failed, the
metal-only layout and its checks among them (about 26 minutes).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.2's figures come from the whole sign-off runs with the record of
r17 (the base on commit ec43245, the two dual revisions on 9a89494, all
three layouts from the flow of 9a89494). Release 1.1's column comes from
r12, r07 and r13 (section "Release 1.1") and the census of r15.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base (base)
     - Dual, relaid (dual)
     - Dual, metal-only (dual_metal)
     - Release 1.1 (base / relaid / metal-only)
     - Status
   * - Cells' power on the workload, TT (``power_mw - macro_power_mw``)
     - 15% below release 1.1's: base at most 27.9 mW, relaid 24.40, metal-only 25.57
     - 30.01 mW, -8.6% (r17)
     - 27.28 mW, -5.0% (r17)
     - 27.38 mW, -9.0% (r17)
     - 32.84 / 28.71 / 30.09 mW (r15)
     - open: missed after three attempts (r16), listed in signoff/pending
   * - Hold buffers (``make cell-kinds``)
     - base at most half of release 1.1's, 3,828
     - 3,193 (r17)
     - 3,213 (r17)
     - the base's 3,193
     - 7,656 / 5,627 / 7,656 (r15)
     - met
   * - Leakage on the workload, TT
     - not higher than release 1.1's
     - 1.340 mW (at most 1.3845, r17)
     - 1.336 mW (at most 1.357, r17)
     - 1.340 mW (at most 1.3849, r17)
     - 1.3845 / 1.357 / 1.3849
     - met
   * - Power on the workload, TT
     - reported
     - 100.0 mW, of it 70.0 for the SRAMs (r17, estimate)
     - 97.3 mW (r17, estimate)
     - 97.4 mW (r17, estimate)
     - 102.9 / 98.8 / 100.1 mW
     - figure only
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, slack >= 0
     - +19.8 ps (r17)
     - +20.9 ps (r17)
     - +8.6 ps (r17)
     - +41.8 / +27.4 / +42.2 ps
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +8.4 ps (r17)
     - +10.1 ps (r17)
     - +8.4 ps (r17)
     - +7.0 / +9.0 / +6.8 ps
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - setup +452.1 ps, hold +8.4 ps (r17)
     - setup +460.6 ps, hold +10.1 ps (r17)
     - setup +233.5 ps, hold +8.4 ps (r17)
     - setup +395.5 / +391 / +164.5 ps
     - met
   * - Port budgets and port-register skew
     - the specification's budgets
     - sdc, constrained and clocks checks pass, port skew 21.0 ps of 45.5 (r17)
     - the same, 12.4 ps (r17)
     - the same, 21.1 ps (r17)
     - 6.2 / 9.9 / 6.3 ps
     - met
   * - SLVT share
     - at most 35% of cells, and no higher than release 1.1's
     - 2.7% (vt-share, r17)
     - 2.1% (r17)
     - 2.7% (r17)
     - 9.9% / 6.4% / 9.9%
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.75% (r17, estimate)
     - 1.76% (r17, estimate)
     - 1.75% (r17, estimate)
     - 1.76% each
     - met
   * - Sustained throughput
     - at most 563 cycles a CU
     - 512 (r17)
     - 512 (r17)
     - 512 (r17)
     - 512 each
     - met
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 95.4% (r17)
     - 99.7%, 95.4% (r17)
     - the dual RTL's, 99.7%, 95.4% (r17)
     - 99.7%, 98.1% each
     - met; the gating patch's kept load conditions add 16 unreachable branches, see the open items below
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 18 of 20 (r17); 28 of 30, 17 of 20 with ``--seed 2`` (before 70b88aa)
     - 26 of 30, 18 of 20 (r17); 28 of 30, 17 of 20 with ``--seed 2``
     - 26 of 30, 18 of 20 (r17)
     - 26 of 30, 18 of 20 each
     - met
   * - Scan
     - full scan
     - 16,514 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r17)
     - 16,379, all on the chains (r17)
     - 16,514, all on the chains (r17)
     - the same
     - met
   * - Outline, pins and pin order
     - frozen against release 1.0
     - frozen check passes; abstract equal to release 1.0's (check-lef-pair)
     - frozen against the base; abstract equal to the base's
     - frozen with base_layers; abstract equal to the base's
     - the same
     - met
   * - Metal-only change
     - metal and via layers only, timing closed with spares and routing
     - -
     - -
     - M2 to M7 and V1 to V6 differ, no cell added, removed, moved or resized, 258 spares taken and 355 nets routed again (frozen base_layers and gds-diff, r17)
     - 250 spares, 414 nets (r13)
     - met
   * - Spare plan
     - the plan's mix by master and flavour, coverage distance
     - 1,242 in 53 clusters, the plan's mix exactly, farthest logic cell 34.7 um of 36 (spare-census, r17); one coverage cluster fewer than release 1.1's, since the plan adds them only beyond the reach
     - none
     - the same, 258 in use (spare-census, r17)
     - 1,260 in 54, 35.1 um; 250 in use (r13)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - M2 to M7, 0 DRC, 0 opens (r17)
     - the same (r17)
     - the same (r17)
     - the same
     - met
   * - Equivalence with the RTL
     - proved
     - placed base EQUIVALENT, 1,198 points (``make equivalence``, r18)
     - routed netlist EQUIVALENT, 1,198 points (r18)
     - INCONCLUSIVE, no point decided (r18); the sign-off's rtl and equiv checks pass (r17)
     - base only
     - open for the metal-only netlist, see the open items below
   * - Released layouts rebuilt
     - r08, r12, r13, r07 from HEAD, bit for bit; r17's three from release 1.3; r20's two from release 1.4
     - DEF, GDS and netlists equal for all nine (``make rebuild-released``, r25; r21 for seven, r18 for the first four)
     - the same (r21)
     - the same (r21)
     - -
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 passed, goals open (r17, ec43245; again in r20)
     - SIGNOFF OPEN, 29 passed, goals open (r17, 9a89494; again in r20)
     - SIGNOFF OPEN, 29 passed, goals open (r17, 9a89494; again in r20)
     - SIGNOFF PASS each (r12, r07, r13; r14 with the release bars)
     - open: the cells' power goals

Open items
~~~~~~~~~~

signoff/pending lists the cells' power goals, the first item below. The
others are not sign-off items.

- Cells' power. The goals of 15% below release 1.1 are missed in all three
  revisions: 30.01 mW against 27.9 in the base, 27.28 against 24.40 in the
  relaid dual revision, 27.38 against 25.57 in the metal-only one (r17).
  Three attempts are recorded in r16: the flow (scan order, hold delay
  cells, RVT tree, early SRAM clocks, 32.84 to 31.82 mW), 16 RTL clock gates
  (to 30.26) and threshold recovery (to 30.01). Smaller tree cells and a
  repair priced by the workload's power cost more. What is left is the
  registers' own power (12.5 mW) and the tree (5.8 mW) of pipelines whose
  gates are open in 36 to 94% of cycles, the interpolators and the cost unit
  taking 25.0 of the 30.0 mW. The census's classes price 1.75 mW more, 1.48
  of it in 1,193 quiet free-running flops (the interpolators' phases, the
  register block's parameters) that this release did not gate.
- Equivalence of the metal-only netlist. The checker finds no pairing of
  its registers with the dual RTL's (the change's spare flops hold
  complements) and decides no point, with and without the resets named
  (r18). The sign-off's own rtl and equiv checks pass on it (r17).
- Slack spent on power. The threshold recovery takes setup slack at SS down
  to the margin that the metal-only change needs (15 ps and a 5 ps guard in
  the flow's timing). The base's worst slack is +19.8 ps against +41.8 in
  release 1.1. The factor registers' cones and the cones of the metal-only
  change's paths keep theirs, and the metal-only revision meets timing at
  +8.6 ps (r17). A later metal-only change other than the dual drop has only
  the 15 ps margin on paths outside those cones.
- Branch coverage. Each register behind a new clock gate keeps its own load
  condition, whose else-branch the gated clock never reaches. 16 such
  branches are uncovered, and branch coverage is 95.4% against 98.1% in
  release 1.1 (bar 90%).

Release 1.1
-----------

Release 1.1 is commit 4019205 (the flow and scripts of 0105ed2; the commits
after it change documents only). From release 1.1 the base carries spare
cells, and the dual-hypothesis revision is delivered two ways: laid out
afresh (``dual``), and as a change of metal and via layers only on the
base's routed layout (``dual_metal``). The base and the metal-only revision
each gave SIGNOFF PASS with 30 checks in whole runs with the record (r12 and
r13), and a clean checkout of cb7a1f1 rebuilt the base's routed DEF and
views bit for bit. The relaid dual revision is release 1.0's layout (r07).

``make signoff SIGNOFF_FLAGS=--release``, run from a clean checkout of
4019205 with an empty build folder and an empty HOME (run r14, 132
minutes), rebuilt release 1.0's base and all three revisions from RTL to GDS
with their views. It gave SIGNOFF PASS with the release bars for each (30
checks each, nothing open, no pending row, record checks passed), every own
script passed, and the three abstracts equal the base's, and release 1.0's,
in outline and pins. The routed layouts were bit for bit those of r12, r13
and r07. CI (.ci/run) passed on 4019205 from a clean clone with an empty
HOME, 19 steps, the metal-only layout and its checks among them.

Release 1.1 figures
~~~~~~~~~~~~~~~~~~~

Runs r12 (base with spares), r07 (dual, relaid) and r13 (dual, metal-only)
are whole sign-off runs with the record. r14 is ``make signoff`` with the
release bars from a clean checkout, which passed for all three.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base, release 1.1
     - Dual, relaid
     - Dual, metal-only
     - Status
   * - Core clock, setup at SS with 5% OCV
     - 909 ps, slack >= 0
     - +41.8 ps (r12)
     - +27.4 ps (r07)
     - +42.2 ps (r13)
     - met
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - +7.0 ps (r12)
     - +9.0 ps (r07)
     - +6.8 ps (r13)
     - met
   * - Scan shift, 10 ns
     - slack >= 0
     - setup +395.5 ps, hold +7.0 ps (r12)
     - setup +391 ps, hold +9.0 ps (r07)
     - setup +164.5 ps, hold +6.8 ps (r13)
     - met
   * - Port budgets and port-register skew
     - the specification's budgets
     - sdc, constrained and clocks checks pass, port skew 6.2 ps (r12)
     - the same, port skew 9.9 ps (r07)
     - the same, port skew 6.3 ps (r13)
     - met
   * - Sustained throughput
     - at most 563 cycles a CU
     - 512 (workload, r12)
     - 512 (dual workload, r07)
     - 512 (dual workload, r13)
     - met
   * - Cells
     - about 48,000 (base), about 8% more after the drop
     - 72,059 synthesized, 87,007 placed with 1,260 spares (r12)
     - 69,814 synthesized (-3.1%), 81,492 placed (r07)
     - the base's cells, 250 spares in use (r13)
     - base: planned size corrected (Mataura-IMD plan, section Sizes); dual: the 8% is not reached, see section "Other open items"
   * - Utilization, plan's definition
     - 44% (base), about 48% (dual)
     - 44.8% routed (r12)
     - 43.3% routed (r07)
     - the base's
     - base met; dual open, see section "Other open items"
   * - Outline and pins
     - die at most 37,372 um2; all revisions in one outline with the same pins
     - 384.48 x 97.2 um, frozen against release 1.0 (r12)
     - frozen against the base (r07)
     - frozen against the base, with base_layers (r13)
     - met
   * - Metal-only change
     - metal and via layers only
     - -
     - -
     - M2 to M7 and V1 to V6 differ, no cell added, removed, moved or resized, 414 nets rerouted (frozen base_layers and gds-diff, r13)
     - met
   * - Scan
     - full scan
     - 16,514 scan flops, all on the 16 chains (scan-census, r12)
     - 16,379, all on the chains
     - 16,514, all on the chains, the drop's 47 registers among them (r13)
     - met
   * - SLVT share
     - at most 35% of cells
     - 9.9% (vt-share, r12 layout)
     - 6.4% (r07)
     - 9.9% (vt-share, r13 layout)
     - met
   * - Static IR drop
     - at most 3% a rail
     - 1.76% (r12, estimate)
     - 1.76% (r07, estimate)
     - 1.76% (r13, estimate)
     - met
   * - Signal layers, DRC
     - M1 to M7, no DRC
     - routed on M2 to M7, 0 DRC (r12)
     - the same (r07)
     - the same (r13)
     - met
   * - Power on the workload, TT
     - reported
     - 102.9 mW (r12, estimate)
     - 98.8 mW (r07, estimate)
     - 100.1 mW (r13, estimate)
     - figure only
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 98.1% (r12)
     - 99.7%, 98.1% (r07)
     - 99.7%, 98.1% (r13)
     - met
   * - Mutants
     - 26 of 30 and 14 of 20
     - 26 of 30, 18 of 20 (r12)
     - 26 of 30, 18 of 20 (r07)
     - 26 of 30, 18 of 20 (r13)
     - met; margin, see section "Other open items"
   * - Hand-off views
     - GDS, netlists, DEF, SPEF, SDC, LEF, Liberty at SS, TT and FF, in both modes
     - built by make, equal to views/base, view checks pass (r14)
     - the same (views/dual, r14)
     - the same (views/dual_metal, r14); all three abstracts equal the base's and release 1.0's (check-lef-pair, r14)
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (r12, 0105ed2); with the release bars from a clean checkout (r14, 4019205)
     - SIGNOFF PASS, 30 checks (r07); with the release bars (r09, and r14 against the base with spares)
     - SIGNOFF PASS, 30 checks (r13, 0105ed2; first pass r11); with the release bars (r14, 4019205)
     - met

Release 1.0
-----------

Release 1.0 holds the base and the relaid dual revision at commit 82faf46.
``make signoff SIGNOFF_FLAGS=--release``, run from a clean checkout with an
empty build folder (run r09, 83 minutes), gave SIGNOFF PASS with the release
bars for both. Its figures stay in runs/ (records r07 to r09).

Other open items
----------------

These items are not sign-off items. They date from releases 1.0 and 1.1 or
concern several releases.

- Size of the late drop. The specification expected about 8% more logic and
  utilization near 48% after the drop. The function as specified reuses the
  symmetric path and adds 47 registers and the factor's selection, and
  synthesis moved the whole count by -3.1% for reasons outside the patch
  (run r07). No logic is added to reach a size, so both figures stay as
  measured. The metal-only form needs 250 spare cells.
- Mutant margin. The default draw catches 26 of 30, exactly the bar, in
  every revision. A second draw (``--seed 2``) caught 27 of 30 on release
  1.0. The remaining survivors change nothing at the ports that any input
  reaches, except the SATD lane's input enable, which only the 6- and
  7-lane runs catch (Mataura-IMD design review, row C7).
- Estimates. Power, IR drop and the SRAM paths rest on typical-only SRAM
  views.
- Hand-off views. The timing models cannot carry the rst_n bound, and the
  three SPEF files are equal because the kit has one RC model (Mataura-IMD
  hand-off, section "Open items").
- The metal-only form's select on the factor operand relies on the factor
  registers loading only in steps 3, 4 and 5 (it is dual and
  param_step[1], not the RTL's dual and step 3). The sign-off's rtl check
  proves the change register by register against the dual RTL, and the
  spares' scan chains shift in the shift simulation, but no pattern set
  tests the changed logic for stuck-at faults.
- The relaid dual revision carries no spares, like release 1.0's base.
- The sign-off's lock check compares with the specification's locked limits
  where they are present, and has nothing to compare in a clean checkout
  without them. Runs in the working tree pass it, and so did r25's clean
  checkout, which stood beside it.
