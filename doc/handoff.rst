Mataura-IMD hand-off
====================

Mataura-IMD is hardened as one flat block, ``mataura_imd``, in ASAP7, with a
die of 384.48 x 97.2 um. The encoder places it as a hard macro from its LEF
abstract and times it through its Liberty models. It comes in two revisions,
the base and the dual-hypothesis revision, which is built from the patch in
``eco/``. From release 1.1 the dual-hypothesis revision is delivered two ways:
laid out afresh (``dual``), and as a change of metal and via layers only on
the base's routed layout (``dual_metal``), which the base's spare cells make
possible. All three have the same outline, the same pins at the same places
and the same register map, and the ID register tells the base from the other
two (Mataura-IMD interface, section "Dual-hypothesis revision"). The ports and registers are specified in
the interface document, and the integration notes (Mataura-IMD integration
notes) give the picture split, the streams and the software sequence.
The 1.25 GHz grade of release 1.3 takes the same outline and pins. The
derivative of release 1.4 is the same function in a 2:1 outline with its
own pins and abstract (section "The derivative in the 2:1 outline").

Views
-----

Make writes every view from the routed database of a revision, and runs
the flow first where that database is missing or out of date. ``make views``
writes those of the base, and ``make views REVISION=dual`` and
``REVISION=dual_metal`` those of the other two. The abstract, the timing
models and the integration constraints are kept in the repository under
``views/base``, ``views/dual`` and ``views/dual_metal``. The netlists, DEF,
parasitics and GDS stay in the build folder, ``build/``, ``build/dual/`` and
``build/dual_metal/`` (the table gives the base's paths). Make rebuilds them from the checkout,
because the repository holds no netlist, GDS or parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Use
   * - LEF abstract
     - ``views/REVISION/mataura_imd.lef``
     - outline, pins, and obstructions over the whole die on M1 to M7
   * - Liberty, SS, TT and FF
     - ``views/REVISION/mataura_imd_SS.lib`` and so on
     - port timing at each corner, area of the outline, leakage
   * - integration constraints
     - ``views/REVISION/mataura_imd_func.sdc``, ``mataura_imd_shift.sdc``
     - clocks, drivers, loads and port delays of each mode
   * - netlist
     - ``build/views/mataura_imd.v``
     - logic only, for simulation and timing at the top
   * - physical netlist
     - ``build/views/mataura_imd_physical.v``
     - with fill, decap, taps and supplies, for LVS and power at the top
   * - DEF
     - ``build/views/mataura_imd.def``
     - the routed block
   * - parasitics, SS, TT and FF
     - ``build/views/mataura_imd_SS.spef`` and so on
     - the kit has one RC model, so the three files hold the same values
   * - GDS
     - ``build/layout/final.gds``
     - the routed block merged with the kit's cell layouts, by ``make gds``

The views are checked against the routed block by make, and each check has a
twin on a spoiled input that must fail. ``make check-views`` runs every check
below but the pair, which needs the views of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Check
     - Twin that must fail
   * - ``check-lef``
     - the abstract against the routed DEF and the GDS: outline, and every
       pin's name, direction, layer, shape, position and edge, with each GDS
       label inside its pin
     - ``check-lef-bad``, clk moved to M5
   * - ``check-lef-pair``
     - the base's abstract against the dual-hypothesis revision's: the same
       outline and the same pins on the same edge, layer and place
     - ``check-lef-pair-bad``, dec_ready moved into the die
   * - ``check-lib``
     - port timing through each model against the routed block with its
       parasitics at the same corner, within 5 ps or 2% on every port
     - ``check-lib-bad``, the SS model timed at FF
   * - ``check-sdc``
     - the integration constraints of both modes read on a top that holds
       the block by its abstract and SS model, with no timer warning
     - ``check-sdc-bad``, a port name that does not exist

On the base, ``check-lib`` found the model figures within 1.6 ps of the
routed block's at all three corners, with rst_n shown apart (integration
notes, section "Timing through the hand-off views").

Scan shift is timed through models of its own, ``mataura_imd_shift_SS.lib``
and ``mataura_imd_shift_FF.lib``, written like the functional ones from the
shift constraints with scan_en held at 1. No port figure of the routed block
changes with scan_en held, so their arcs are the functional models' to within
0.01 ps, and the top sets the 10 ns clocks and the 5,000 ps budgets. Given the
held scan_en, the router's model writer made 63 arcs of hwdata and hrdata up
to 27 ps too pessimistic, so the flow writes these models with scan_en free
and removes its arcs afterwards. ``check-lib-shift`` compares them with the
routed block under the shift constraints at SS and FF, with the bound of
``check-lib`` except that the 2% of an input's setup figure counts from the
capture edge, and fails on a scan port without its early or late figure. On
the dual-hypothesis revision the worst deltas were 1.03 ps at SS (hresetn)
and 0.81 ps at FF (hrdata[0]), and ``check-lib-shift-bad`` (the SS shift model
timed at FF) failed with 793 of 925 figures outside the bound.

Pins
----

Every signal pin is 24 nm wide on a routing track at the die edge. The
west-edge pins are on M4 at a pitch of 0.384 um, and the north and south pins
on M5 at 0.24 um. Positions are pin centres, in um from the lower left corner
of the die, along x on the north and south edges and along y on the west
edge. The delays are the functional constraints' set_input_delay and
set_output_delay, which count from the clock edge at the block's registers.
The last column gives the specification's port budgets, which the
constraints must cover (their -min at most the first figure, their -max at
least the second). rst_n is the exception, because it is bounded by one core
period to its synchronizer instead of a budget (section "Clocks and resets").
In shift mode every port has 0 to 5,000 ps on its scan clock.

.. include:: pin_table.rst

Clocks and resets
-----------------

clk and hclk are asynchronous to each other, and the block bounds its own
crossings between them (Mataura-IMD plan, section "Clocks, resets and
modes"), so the top can run them from unrelated sources. rst_n can be
asserted at any time, with or without a running clock. Its release is taken
through the two flops of ``imd_reset_sync`` inside the block, so the top can
release it without regard to clk, as long as the wire to the pin meets the
bound given in the integration notes (section "Timing through the hand-off
views"). hresetn is used directly as a synchronous reset, so the top must
drive it from a register on hclk, within the AHB input budget. What each reset
clears and when the ports accept transfers again is in the interface
document, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - Kind
     - How to drive it
   * - clk
     - clock, 909 ps (800 ps in the 1.25 GHz grade)
     - the core clock, asynchronous to hclk. 10 ns scan clock in shift mode
   * - hclk
     - clock, 2.5 ns
     - the AHB clock. 10 ns scan clock in shift mode
   * - rst_n
     - reset, active low
     - asserted asynchronously, released at any time. Held high while the
       chains shift
   * - hresetn
     - reset, active low
     - from a register on hclk, asserted and released with the AHB inputs'
       budget of 1,100 ps

Scan
----

Full scan has 16 chains of muxed scan flops. Chains 0 to 14 shift on clk and
chain 15, which holds the AHB registers, on hclk, so no chain crosses between
the two trees. The two flops of the reset synchronizer are the only ones
outside the chains. Shift mode is set by driving the 10 ns scan clock on both
clk and hclk and holding scan_en at 1 (constraints of the shift mode). The two
clock ports can come from one tester clock, and their trees need not be
balanced against each other. Chain n runs from scan_in[n] to scan_out[n].

The chains are stitched by location after a rough placement. The clk flops,
sorted from south to north, are cut into 15 bands of equal count, chain 0 the
southernmost, and chain 15 takes every hclk flop. Each chain runs east along
the upper half of its flops and back west along the lower half, so both of
its ends lie near the scan pins on the west edge.

The ASAP7 scan flop stores the inverse of SI, so every stage inverts. A chain
of odd length gives its pattern back inverted at scan_out, and one of even
length gives it back as sent. The chains of the routed base, release 1.1,
with its spare flops, which the metal-only revision shares:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - At scan_out
   * - 0
     - clk
     - 1,081
     - inverted
   * - 1
     - clk
     - 1,098
     - as sent
   * - 2
     - clk
     - 1,084
     - as sent
   * - 3
     - clk
     - 1,081
     - inverted
   * - 4
     - clk
     - 1,090
     - as sent
   * - 5
     - clk
     - 1,106
     - as sent
   * - 6
     - clk
     - 1,081
     - inverted
   * - 7
     - clk
     - 1,082
     - as sent
   * - 8
     - clk
     - 1,092
     - as sent
   * - 9
     - clk
     - 1,095
     - inverted
   * - 10
     - clk
     - 1,094
     - as sent
   * - 11
     - clk
     - 1,114
     - as sent
   * - 12
     - clk
     - 1,097
     - inverted
   * - 13
     - clk
     - 1,090
     - as sent
   * - 14
     - clk
     - 1,098
     - as sent
   * - 15
     - hclk
     - 131
     - inverted

The base has 16,514 scan flops, 182 of them spare flops stitched behind the
nearest flop of their own clock, and the longest chain sets 1,114 shifts a
load. Release 1.0's base had 1,081 or 1,082 flops on each clk chain and 107
on hclk. The relaid dual-hypothesis revision is stitched by the same rule on
its own placement, without spares (1,084 or 1,085 flops on clk and 116 on
hclk). A test program must take the lengths of the
revision that it tests.

Power
-----

The supply pins are the block's M7 straps, which the abstract names VDD and
VSS. They are 0.544 um wide and run from y = 0.531 to 96.669 um, 35 of VDD
and 36 of VSS, alternating every 5.4 um from VSS at x = 2.268 um. The
abstract blocks M1 to M7 over the whole die, and the top joins the straps from
M8 (Mataura-IMD plan, section "Power grid"), with vias along each strap.

The specification's static IR limit is 3% a rail, from the chip's supply down
to the cells. The drops of the two levels add, so the limit is shared between
them. The block's sign-off feeds each supply at its M7 pins, so its figure
covers only the drop inside the block, and the top's grid down to the straps
may take only what that figure leaves of the 3%. The SRAMs have typical
views only, so every figure that rests on them (their timing, the power and
the IR drop) is an estimate.

The power figure (``power_mw``, about 100 mW) is the sign-off's, on the
sustained workload at TT and 1.1 GHz. About 70 mW of it is the SRAMs'
(``macro_power_mw``), in two parts: the SRAM views' own power from their
Liberty files on the workload's activity (34.0 mW, nearly all internal), and
the power that the specification's limits assume for each SRAM on top of its
view (4 mW for each of the eight window banks, 2 mW each for the source
buffer and the vector store, 36 mW in all). Earlier notes named only the
second part. The rest is the cells' power, ``cell_power_mw = power_mw -
macro_power_mw``, which release 1.2 was judged on.

Release 1.2's base spends its 30.0 mW of cells' power so (run r17, ``make
power-census``; release 1.1's base, r12, in brackets): registers 12.5 mW
(13.7), whole internal power with their clock pins; clock tree 5.8 mW
(6.8), of it 947 tree buffers 5.5 mW, 82 clock gates 0.09 mW and the 11
SRAM clock buffers 0.2 mW; combinational logic 8.5 mW (8.8); timing,
design and port repair buffers 2.8 mW (2.8); hold buffers 0.13 mW (0.51);
spares 0.23 mW; leakage 0.05 mW (0.10). 14,920 of the 16,514 flops are
behind a clock gate. The interpolators and the cost unit take 25.0 mW of
the 30.0, and their gates are open in 36 to 94% of the workload's cycles.

The clock tree. clk enters at the west pin, runs on an LVT trunk to the
die's centre and branches there into an RVT tree (24x LVT roots, 12x and
16x RVT leaf drivers) that the tree builder balances, gated branches
against free ones, to 36 ps of skew at SS (insertion 392 ps mean). From
release 1.2 the scan chains follow the tree's leaves, so that most scan
hops stay under one leaf buffer, and the hold repair may use the kit's
delay cells: the base carries 3,193 hold buffers against release 1.1's
7,656.

SRAM clocking. Each SRAM clock pin has a buffer of its own beside the leaf
buffer nearest to it; from release 1.2 that buffer is driven one level above
the leaf, so the SRAMs are clocked 14 to 45 ps ahead of the registers' mean
at SS. Their inputs keep 315 ps or more of setup slack at SS, and their
hold at FF is +11.4 ps at the worst with 221 hold buffers on SRAM inputs
(330 in release 1.1).

Spare cells
-----------

From release 1.1 the base holds spare cells (1,260 in 54 clusters in release
1.1, 1,242 in 53 in release 1.2, whose logic needs one coverage cluster
fewer), so that a
later fix needs new metal and via masks only (Mataura-IMD plan, section Spare
cells). Their inputs are tied low through each cluster's own TIELO, their
outputs are left unconnected, and they are held in place (FIRM) through
every stage. Every logic cell lies within 35.1 um (Manhattan) of a full
cluster. The 182 spare flops are scan flops on the free-running trees of
clk (158) and hclk (24), stitched into the chains of their clock with D tied
low, so the chains and ``make scan-sim`` include them and a mapped register
keeps its scan. The spare cells cost 161.6 um2 of cells, and the base fills
44.8% of the core less the macros, against 43.4% in release 1.0.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Count
     - Placed
   * - general
     - 39
     - a 48 x 24 um grid over the free core, and where a logic cell was
       farther than 36 um from a full cluster
   * - control
     - 10
     - at u_cand (3), u_regs (3), u_seq, u_decide and u_cost (2)
   * - hclk
     - 4
     - beside u_regs, with 6 hclk flops each
   * - fast
     - 1
     - SLVT cells at u_cand's factor operand mux

The dual-hypothesis revision's metal-only form (``dual_metal``) uses 250 of
them, and its masks differ from the base's on M2 to M7 and V1 to V6 only
(change note, section Metal-only path). Its pins, abstract, clocks and scan
chains are those of the base, and its views are kept in ``views/dual_metal``.

The 1.25 GHz grade
------------------

Release 1.3 adds a speed grade at 1.25 GHz in two revisions, ``fast`` (the
base) and ``dual_fast`` (the dual-hypothesis revision laid out afresh), both
from release 1.2's sources and both with the base's spare plan (Mataura-IMD
plan, section "Release 1.3: a 1.25 GHz speed grade"). ``make views
REVISION=fast`` and ``REVISION=dual_fast`` write their views into
build/fast/views/handoff and build/dual_fast/views/handoff, and the
abstracts, timing models and integration constraints are kept in
views/fast and views/dual_fast. The abstract is the same as release 1.0's
and the other revisions' (``make check-lef-pair``), so the block takes the
same slot; only the Liberty models and the constraints differ. The ID
register does not tell a grade apart: the grade's base reads as the base and
its dual revision as the dual revision.

Period and budgets. clk runs at 800 ps; hclk at 2.5 ns and scan shift at
10 ns as before. The port budgets keep their absolute values, since the
neighbours' launch and the top's wires do not get faster: outside the block
350 ps for vectors and source pixels, 450 ps for window fill and the scan
ports in func mode, 400 ps for the decision, 1.1 ns on hclk. The block
therefore has 450, 350 and 400 ps of the 800 ps period for those
interfaces. Crossings between clk and hclk and the rst_n wire are bounded
by 800 ps. The integration constraints (views/fast/mataura_imd_func.sdc)
say so; the timing models carry the grade's port timing at SS, TT and FF.

Figures (the sign-off runs of r20, at the specification's corners; release 1.2's from the same run):

.. list-table::
   :header-rows: 1

   * - Figure
     - fast
     - dual_fast
     - release 1.2 (base / relaid dual), 1.1 GHz
   * - setup slack, func, SS / TT / FF (ps)
     - +17.7 / +111.4 / +153.9
     - +15.4 / +106.7 / +150.9
     - +19.8 / +20.9 at SS
   * - hold slack, func, SS / TT / FF (ps)
     - +25.4 / +15.6 / +9.3
     - +27.9 / +17.5 / +10.1
     - +8.4 / +10.1 at FF
   * - shift at SS: register setup, rst_n recovery; hold at FF (ps)
     - +535.3, +183.7; +9.3
     - +500.2, +155.5; +10.1
     - +452.1 / +460.6, +339.9 / +300.1; +8.4 / +10.1
   * - clk port-register skew at SS (ps; bar 5% of the period)
     - 20.7 (40)
     - 15.9 (40)
     - 21.0 / 12.4 (45.5)
   * - static IR drop, VDD (estimate)
     - 1.99%
     - 2.00%
     - 1.75% / 1.76%
   * - SLVT share of cells (limit 35%)
     - 5.3% of 85,087
     - 5.9% of 83,084
     - 2.7% / 2.1%
   * - cells' power on the workload, TT (mW; bound)
     - 35.04 (37.3)
     - 31.49 (32.6)
     - 30.01 / 27.28
   * - power on the workload, TT, of it SRAMs (mW)
     - 114.5, 79.4
     - 111.0, 79.5
     - 100.0 / 97.3, 70.0 / 70.1
   * - leakage (mW)
     - 1.371
     - 1.367
     - 1.340 / 1.336
   * - hold buffers, spares
     - 3,087, 1,278
     - 3,317, 1,260
     - 3,193 / 3,213, 1,242 / none
   * - cycles a CU, sustained workload
     - 512
     - 512
     - 512

Power by group, in mW on the workload at TT (``make power-census``; release
1.2's base at 1.1 GHz, r17, in brackets): registers 14.28 (12.5), clock
tree 6.73 (5.8), of it 962 tree buffers 6.32 and 82 clock gates 0.10;
combinational logic 10.44 (8.5); timing, design and port repair buffers
3.22 (2.8); hold buffers 0.11 (0.13); spares 0.26 (0.23); leakage 0.08
(0.05). The dual grade: registers 12.91, tree 6.14 (876 tree buffers),
logic 9.12, repair buffers 2.92, hold buffers 0.15, spares 0.26. Most of the
rise over release 1.2 is the clock: power that follows the toggles grows by
1.136 from 909 to 800 ps, which takes release 1.2's 30.01 mW to 34.1 mW;
the rest, about 0.9 mW, is the larger setup repair (4,823 timing repair
buffers at 3.16 mW against release 1.2's 4,773 at 2.72 mW) and the logic's
drive. The interpolators
and the cost unit take 29.2 of the base's 35.0 mW.

The tree. Release 1.2's tree carries over: an LVT trunk from the west pin
to the die's centre, RVT buffers below it, the SRAMs clocked one level
above their nearest leaf, the scan chains ordered along the leaves. The
grade's base has 962 tree buffers (release 1.2: 947), 432 ps of mean
insertion at SS and 38.9 ps of skew over its 16,387 clk registers (``make
clock-report REVISION=fast``, estimated from placement; the sign-off's
figures are 400 ps and 38.2 ps); the dual grade 426 ps and 45.4 ps (36.5 ps
in the sign-off). The port registers' spread is held to 5% of the period,
40 ps: 20.7 and 15.9 ps in the sign-off.

Metal-fix headroom. The grade keeps the 15 ps repair margin on every path,
which covers a fix that only adds load to existing nets; the factor
registers' 50 ps reserve of the 1.1 GHz grade is not kept (plan, section
"Release 1.3"). A fix that inserts a gate needs about 70 ps more (the
metal-only trials: 64 ps for a select, 70 ps for a reach buffer). The
register data inputs of the units that a fix most often touches, by setup
slack at SS on the routed grade (``make register-slack``, r19):

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs (fast / dual_fast)
     - Under 30 ps (load only, little of it)
     - 30 to 85 ps (a load, not a gate)
     - 85 ps or more (one inserted gate fits)
   * - u_cand
     - 1,534 / 1,545
     - 121 / 165
     - 236 / 202
     - 76.7% / 76.2%
   * - u_seq
     - 749 / 749
     - 106 / 102
     - 211 / 202
     - 57.7% / 59.4%
   * - u_regs
     - 273 / 318
     - 0 / 0
     - 0 / 15
     - 100% / 95.3%
   * - u_decide
     - 1,945 / 1,945
     - 4 / 14
     - 154 / 155
     - 91.9% / 91.3%

Where a gate can still go: anywhere in u_regs (the AHB side, +82 ps or
more), most of u_decide, and u_cand and u_seq outside the paths the grade
closed at the margin. Where only a load can go: u_cand's held and direct
vectors, medians and scaling products (hold_mv_bwd, direct_fwd and
direct_bwd, median_fwd_q and median_bwd_q, u_scale_y's products, +20 to
+34 ps), the factor registers (+41.3 ps in the grade's base, +23.5 ps in
its dual revision), u_seq's window-buffer entries, buffer rows and accept
beats (+20 to +33 ps), and u_decide's left and symmetric vectors (+21 to
+46 ps). A fix that must insert a gate into one of those cones should take
its input from a register outside them or add a register stage, and is an
RTL change rather than a metal one.

The derivative in the 2:1 outline
---------------------------------

Release 1.4 adds a derivative for a contribution encoder that carries two
engines, each taking half the CTU rows at the broadcast encoder's rate
(Mataura-IMD plan, section "Release 1.4: a derivative in a 2:1 outline"). It
is release 1.2's function, register map and ID in a new slot, in two
revisions: ``contrib`` (the base) and ``dual_contrib`` (the
dual-hypothesis revision laid out afresh), both with the spare plan. ``make
views REVISION=contrib`` and ``REVISION=dual_contrib`` write their views
into build/contrib/views/handoff and build/dual_contrib/views/handoff, and
the abstracts, timing models and integration constraints are kept in
views/contrib and views/dual_contrib. The two abstracts are equal (``make
check-lef-pair REVISION=contrib PAIR_REVISION=dual_contrib``); they differ
from the 4:1 block's in outline and in every pin.

What changes for an integrator, against the 4:1 block:

- Outline: 273.51 x 136.62 um (37,367 um2) instead of 384.48 x 97.2 um.
  Core 272.43 x 135.54 um with a 0.54 um margin; rows of 0.27 um.
- Pins on all four edges, facing the neighbours: window fill on the north
  edge (M5), source pixels and vectors on the west edge and decisions on the
  east edge (M4), clocks, resets, AHB and scan on the south edge (M5). clk
  enters at the middle of the south edge. Each interface is contiguous and
  in bit order.
- The SRAMs sit in the north band and the south-west, not along one edge;
  the block's obstructions cover M1 to M7 as before, and M8 and above are
  free for the top's wires and bumps.
- Supply: the M7 straps remain the supply pins, at the same 10.8 um pitch,
  now 136 um long; the static IR drop is 1.69% (base) and 1.67% (dual) of
  the supply on the workload, against 1.75% in the 4:1 block.
- Clocks, modes, port budgets, register map, ID, scan chains (16, of which
  chain 15 holds the AHB registers on hclk), the reset scheme and the
  timing models' corners are those of the 4:1 block. Only the chains'
  order changes, and their ends now lie by the south scan pins.

The pins of the derivative's base (``make pin-table REVISION=contrib``;
positions in um from the lower left corner of the die, along x on the
north and south edges and along y on the west and east edges; the dual
revision's are the same, frozen by its sign-off):

.. include:: pin_table_contrib.rst

The floorplan. The bank groups stand flush with the north edge in the
north-west and north-east corners, each in two facing pairs with 20 um pin
channels, with a 50 um gap between the groups under the window fill pins;
the source buffer and the vector store stand 16 um into the core in the
south-west beside the source and vector pins, their pins facing east. The
placer, unfenced, puts each interpolator under its bank group down to the
south edge, u_cost, u_cand, u_decide and u_seq in the middle column, and
u_regs and the synchronizers by the AHB pins on the south edge.

.. image:: layout_routed_contrib.png

The picture is the routed derivative base (``make picture-routed
REVISION=contrib``, run r24).

The tree. The clk trunk rises from the south pin to the die's centre, and
an RVT tree spreads from there, with leaf clusters of up to 64 registers
within 60 um; the SRAMs are clocked one level above their nearest leaf, and
the scan chains are ordered along the leaves. The sign-off reads 311 ps of
insertion at SS (release 1.2's 4:1 base: 367 ps), 48.6 ps of skew (36.7 ps)
and 15.5 ps of port-register spread (21.0 ps; bar 5% of the period,
45.5 ps); the dual revision 316 ps, 39.5 ps and 12.2 ps. The registers'
clock slew is 39.9 ps at TT.

Figures (the sign-off runs of r24, at the specification's corners; release
1.2's base in the 4:1 outline from r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - contrib
     - dual_contrib
     - release 1.2 base (4:1)
   * - setup slack, func, SS (ps)
     - +16.7
     - +22.4
     - +19.8
   * - hold slack, func, FF (ps)
     - +6.0
     - +9.9
     - +8.4
   * - shift at SS: register setup, rst_n recovery (ps)
     - +652.7, +539.1
     - +621.1, +444.7
     - +452.1, +339.9
   * - port-register spread at SS (ps; bar 45.5)
     - 15.5
     - 12.2
     - 21.0
   * - static IR drop (estimate)
     - 1.69%
     - 1.67%
     - 1.75%
   * - SLVT share of cells (limit 35%)
     - 3.0% of 80,968
     - 3.5% of 78,293
     - 2.7%
   * - cells' power on the workload, TT (mW; bound)
     - 29.33 (30.02)
     - 26.60 (27.52)
     - 30.01
   * - power on the workload, TT, of it SRAMs (mW)
     - 99.4, 70.1
     - 96.6, 70.0
     - 100.0, 70.0
   * - leakage (mW)
     - 1.340
     - 1.342
     - 1.340
   * - hold buffers, spares
     - 2,444, 1,224
     - 2,298, 1,206
     - 3,193, 1,242
   * - routed signal wire (um)
     - 524,709
     - 520,581
     - 520,400
   * - cycles a CU, sustained workload
     - 512
     - 512
     - 512

Power by group, in mW on the workload at TT (``make power-census``; release
1.2's 4:1 base, r17, in brackets): clock tree 5.24 (5.82), of it 791 tree
buffers 4.89 (947, 5.46) and the trunk 0.04 (0.06); registers 12.58
(12.52); combinational logic 8.63 (8.54); repair buffers 2.60 (2.77); hold
buffers 0.06 (0.13); spares 0.22 (0.23). The dual revision: tree 4.88,
registers 11.44, logic 7.58, repair buffers 2.42, hold buffers 0.05, spares
0.22. The tree is cheaper because its leaf clusters are larger; the way from
the south pin is short, but the trunk was never more than 0.06 mW of it.

Metal-fix headroom. The derivative keeps release 1.2's margins: 15 ps of
repair margin on every path, for a fix that adds a load, and the factor
registers' 50 ps reserve for the dual drop's select. Register data inputs by setup
slack at SS on the routed layout (``make register-slack``, r24; base / dual):
u_cand 1,534 / 1,545 inputs, a gate fits at 80.6% / 81.8%; u_seq 749, 81.8%
/ 75.3%; u_regs 273 / 318, 100%; u_decide 1,945, 95.5% / 93.3%. The worst
inputs of u_cand, u_seq and u_decide are at +19 to +23 ps, where only a load
can go.

The derivative with its window banks in 32-bit macros
-----------------------------------------------------

Release 1.5 re-implements release 1.2's function with the kit's 7-track
SRAM family, which has no 256x64 single-port macro, for a second four-engine
broadcast SoC that takes the block in the broadcast SoC's slot (Mataura-IMD
plan, section "Release 1.5: the window banks in 32-bit macros"). Each window
bank is two fakeram7_256x32 at one address, the low four pixels of a word in
``u_ram_lo`` and the high four in ``u_ram_hi``. It comes in two revisions:
``narrow`` (the base) and ``dual_narrow`` (the dual-hypothesis revision laid
out afresh), both with the spare plan. ``make views REVISION=narrow`` and
``REVISION=dual_narrow`` write their views into build/narrow/views/handoff
and build/dual_narrow/views/handoff; the abstracts, timing models and
integration constraints are kept in views/narrow and views/dual_narrow.

What changes for an integrator, against release 1.2's base:

- Nothing at the pins. The outline (384.48 x 97.2 um), every pin's name,
  layer, shape, position and edge, the pin order, the supply pins (M7 straps
  at 10.8 um pitch), the blockages (M1 to M7 over the whole die), clocks,
  modes, port budgets, register map, ID, scan chains and reset scheme are
  release 1.2's. Both abstracts equal release 1.0's (``make check-lef-pair
  REVISION=narrow PAIR_REVISION=base_1.0``), and both sign-offs freeze pins,
  pin order and outline against release 1.0's routed base.
- 18 macros instead of 10: the 16 window macros below, the source buffer
  (fakeregfile_64x64) and the vector store (fakeram7_128x64), all from the
  kit. The GDS merge takes fakeram7_256x32's abstract in place of
  fakeram_256x64's; the top's LVS and its macro list must name the new
  master.
- The SRAMs' power is larger: 58.9 mW on the workload from their views
  (34.0 mW in release 1.2), because each 32-bit macro carries the clock and
  access energy of a whole 64-bit one, and 2 mW is assumed on top of each
  view, so the block takes about 124 mW (release 1.2: 100 mW). The cells'
  part is lower than release 1.2's base. The static IR drop of the block
  stays at 1.75% of the supply; the top's grid should plan for the larger
  total current.

+----------------------------+----------------+---------------------------------------------+
| Instance                   | Master         | Place (lower left, um), orientation         |
+============================+================+=============================================+
| u_fetch_fwd.u_bank0..3     | fakeram7_256x32| lo at 12.54, 45.26, 77.98, 110.70 (MY);     |
| .u_ram_lo / .u_ram_hi      | 8.36 x 42 um   | hi at 32.90, 65.62, 98.34, 131.06 (R0);     |
|                            |                | y 54.624, flush with the core's north edge  |
+----------------------------+----------------+---------------------------------------------+
| u_fetch_bwd.u_bank0..3     | fakeram7_256x32| mirrored about the die's middle: lo at      |
| .u_ram_lo / .u_ram_hi      |                | 363.58, 330.86, 298.14, 265.42 (R0); hi at  |
|                            |                | 343.22, 310.50, 277.78, 245.06 (MY)         |
+----------------------------+----------------+---------------------------------------------+
| u_src.u_ram_src.u_ram      | fakeregfile    | 162.56, 68.64 (MY)                          |
|                            | _64x64         |                                             |
+----------------------------+----------------+---------------------------------------------+
| u_vec.u_ram_vec.u_ram      | fakeram7_128x64| 209.38, 75.024 (R0)                         |
+----------------------------+----------------+---------------------------------------------+

The floorplan. The two halves of each bank face each other across a 12 um
pin channel that carries the bank's address, select, write and fill data to
both and holds its 64-bit read register and its early clock buffer; the
banks stand one halo apart, the forward group in the north-west and the
backward group mirrored in the north-east, with the source buffer and the
vector store in the north middle as in release 1.2. Every row piece in a
channel holds a tap at both ends (the floorplan check counts them). The
placer puts each interpolator under its banks and the centre units in the
middle band.

.. image:: layout_routed_narrow.png

The picture is the routed ``narrow`` (``make picture-routed
REVISION=narrow``, run r27).

The tree. As in release 1.2: the clk trunk from the west pin to the die's
centre, an RVT tree below the LVT trunk and roots, the SRAMs clocked one
level above their nearest leaf with one early buffer for the two halves of
a bank, the scan chains ordered along the leaves. The derivative's leaf
clusters hold up to 64 registers within 120 um and its placement is denser
(plan, section "Release 1.5"). The sign-off reads 379 ps of insertion at SS
and 33.1 ps of skew in ``narrow`` (57.0 ps in ``dual_narrow``), with the
port registers within 12.2 ps (26.5 ps) of the mean against the 45.5 ps bar.

Figures (the sign-off runs of r27; release 1.2's base from r17):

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
   * - static IR drop (estimate)
     - 1.75%
     - 1.75%
     - 1.75%
   * - SLVT share of cells (limit 35%)
     - 2.7% of 80,912
     - 2.7% of 80,755
     - 2.7%
   * - cells' power on the workload, TT (mW; bound)
     - 29.57 (30.02)
     - 27.09 (27.52)
     - 30.01
   * - SRAMs on the workload, TT: views, assumed (mW)
     - 58.86, 36.0
     - 58.86, 36.0
     - 34.01, 36.0
   * - power on the workload, TT (mW)
     - 124.4
     - 122.0
     - 100.0
   * - routed signal wire (um)
     - 510,266
     - 518,624
     - 520,400
   * - cycles a CU, sustained workload
     - 512
     - 512
     - 512

Power by group, in mW on the workload at TT (``make power-census``; release
1.2's base in brackets): clock tree 5.42 (5.82), of it the 11 SRAM clock
buffers 0.34 (0.22); registers 12.60 (12.52); combinational logic 8.59
(8.54); repair buffers 2.64 (2.77); hold buffers 0.09 (0.13); spares 0.24
(0.23). The dual revision: tree 5.22, registers 11.40, logic 7.76, repair
buffers 2.35, hold buffers 0.14, spares 0.24.

The dual drop on the 32-bit-bank derivative in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds ``dual_narrow_metal``: ``dual_narrow``'s function on
``narrow``'s masks, with new masks for M2 to M7 and V1 to V6 only (change
note, section "Metal-only path on the 32-bit-bank derivative"). ``make
REVISION=dual_narrow_metal layout views`` builds it in
build/dual_narrow_metal from ``narrow``'s routed database, after checking
that ``narrow`` is r27's layout digest for digest; its views are kept in
views/dual_narrow_metal. For an integrator it is ``narrow`` with the ID's
revision byte at 2: the same outline, pins, pin order, abstract (equal to
release 1.0's and to ``narrow``'s), integration constraints, clocks, scan
chains (the drop's 47 registers sit on the chains in the spare flops'
places) and supply plan. Its Liberty models at SS, TT and FF, in both modes,
are its own. It uses 265 of ``narrow``'s spares; 992 remain, 82 of them
hold cells, but the fast group beside u_cand's factor operand mux has 29 of
75 left and none of its buffers.

Which bases carry the margins a metal-only drop needs:

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Base
     - Factor registers' setup reserve
     - Change's cones kept out of the threshold recovery
     - Result of the metal-only drop
   * - release 1.1's base
     - 50 ps
     - no recovery
     - +30.4 ps on the select (r11), SIGNOFF PASS (r13)
   * - release 1.2's base
     - 50 ps
     - yes (57 drivers, 18 moved loads)
     - +8.6 ps, sign-off open on its listed power goal only (r17)
   * - ``narrow`` (release 1.5)
     - none
     - no
     - +18.9 ps at SS, +9.9 ps hold at FF, every check passed at the first
       whole run (r29)
   * - release 1.7's base
     - the flow's 50 ps, as release 1.2
     - yes, as release 1.2
     - +8.5 ps at SS, +10.9 ps hold at FF, open on its listed power goal
       only (r31)
   * - ``narrow`` (release 1.7)
     - none
     - no
     - -162.9 ps at SS on the per-tag d_fwd2 registers, not delivered (r31)
   * - the 1.25 GHz grade and the 2:1 derivative
     - none
     - no
     - not planned: their dual revisions are laid out afresh

``narrow`` kept neither the reserve nor the cones, and the drop still
closed there because the factor inputs had 48.4 ps on the routed base and
the select's gates sit beside them in the fast group with no reach buffer.
A later derivative that is to take a metal-only change must keep both, or
measure the taps (``make tap-table TAP_OF=base``) on its routed base before
its masks are made: after a drop, the fast group has no buffer left and
u_cand's factor inputs keep 10.9 ps on the flow's extraction.

Release 1.7
-----------

Release 1.7 lays every revision out again with AVS2's vector derivations
and the repaired commit handshake, in the same outlines, pins, pin orders,
abstracts and integration constraints; only the Liberty models change
(views/). The register port now behaves as the interface states after
power-up with either clock stopped, and no CTRL write waits after a reset
(Mataura-IMD interface, sections "Registers" and "Resets"). The figures of
each revision are in the README's table and in the releases document
(section "Release 1.7"), from the whole run r31. The sections below hold
the figures of the layouts before the repair.

The metal-only drop on the repaired ``narrow`` misses setup by 162.9 ps on
the per-tag d_fwd2 registers, whose select comes from the CU start, so
``dual_narrow_metal`` is not delivered in release 1.7 and ``dual_narrow`` is
the SoC's path. On the repaired release 1.2 base the drop closes with
+8.5 ps (``dual_metal``, r31). It uses 302 of the base's spares and
``dual_narrow_metal``'s mapping 294, including reach buffers after new
gates and AO222-form gates on AO22 and AO32 spares (eco/map_patch.py,
eco/derive_patch.py).

Figures of release 1.2
----------------------

From the whole sign-off runs of release 1.2 (runs/r17: the base on commit
ec43245, the two dual revisions on 9a89494, layouts from the flow of
9a89494), with the census of each (``make power-census``). Each gave SIGNOFF
OPEN: 29 checks passed and the goal on the cells' power is open (listed in
signoff/pending). Figures that rest on the SRAMs' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Dual, relaid
     - Dual, metal-only
   * - cells' power on the workload, TT (mW; release 1.1)
     - 30.01 (32.84)
     - 27.28 (28.71)
     - 27.38 (30.09)
   * - power on the workload, TT, of it SRAMs (mW)
     - 100.0, 70.0
     - 97.3, 70.1
     - 97.4, 70.0
   * - leakage (mW)
     - 1.340
     - 1.336
     - 1.340
   * - hold buffers (release 1.1)
     - 3,193 (7,656)
     - 3,213 (5,627)
     - the base's
   * - clock gates, tree buffers
     - 82, 947
     - 82, 1,087
     - the base's
   * - spare cells, of them used
     - 1,242, 0
     - none
     - 1,242, 258
   * - setup slack, func, SS / TT / FF (ps)
     - +19.8 / +151.7 / +220.9
     - +20.9 / +154.8 / +215.4
     - +8.6 / +151.7 / +221.1
   * - hold slack, func, SS / TT / FF (ps)
     - +18.9 / +14.0 / +8.4
     - +22.7 / +16.7 / +10.1
     - +18.7 / +14.0 / +8.4
   * - shift setup SS, hold FF (ps)
     - +452.1, +8.4
     - +460.6, +10.1
     - +233.5, +8.4
   * - clk port-register skew at SS (ps)
     - 21.0
     - 12.4
     - 21.1
   * - static IR drop
     - 1.75%
     - 1.76%
     - 1.75%
   * - SLVT share of cells
     - 2.7%
     - 2.1%
     - 2.7%
   * - cycles a CU, sustained workload
     - 512
     - 512
     - 512

Figures of release 1.1
----------------------

From the whole sign-off runs of each revision (runs/, r12 for the base and
r13 for the metal-only revision, both on commit 0105ed2, and r07 for the
relaid dual revision, whose layout is that of release 1.0). Figures that
rest on the SRAMs' typical-only views (power, IR drop, paths through the
SRAMs) are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Dual, relaid
     - Dual, metal-only
   * - ID register
     - 0x01494D44
     - 0x02494D44
     - 0x02494D44
   * - die (um)
     - 384.48 x 97.2
     - 384.48 x 97.2
     - 384.48 x 97.2
   * - synthesized cells, registers
     - 72,059, 16,334
     - 69,814, 16,381
     - the base's with the change, 16,381
   * - placed cells, cell area (um2)
     - 87,007, 13,587
     - 81,492, 13,118
     - 87,007, 13,587
   * - spare cells, of them used
     - 1,260, 0
     - none
     - 1,260, 250
   * - utilization, plan's definition
     - 44.8%
     - 43.3%
     - 44.8%
   * - setup slack, func, SS / TT / FF (ps)
     - +41.8 / +173.0 / +229.1
     - +27.4 / +169.6 / +231.4
     - +42.2 / +172.9 / +229.3
   * - hold slack, func, SS / TT / FF (ps)
     - +26.6 / +15.8 / +7.0
     - +27.7 / +17.3 / +9.0
     - +27.1 / +15.8 / +6.8
   * - shift setup SS, hold FF (ps)
     - +395.5, +7.0
     - +390.8, +9.0
     - +164.5, +6.8
   * - clock insertion at SS, skew, port-register skew (ps)
     - 354.7, 19.8, 6.2
     - 320.1, 22.1, 9.9
     - 355.5, 19.7, 6.3
   * - power on the workload, TT (mW)
     - 102.9
     - 98.8
     - 100.1
   * - static IR drop (of the block's own grid)
     - 1.76%
     - 1.76%
     - 1.76%
   * - SLVT share of cells
     - 9.9%
     - 6.4%
     - 9.9%
   * - cycles a CU, sustained workload
     - 512
     - 512
     - 512
   * - scan chains, flops a chain (clk, hclk)
     - 1,081 to 1,114, 131
     - 1,084 to 1,085, 116
     - the base's

Open items
----------

- Release 1.7's ``dual_narrow_metal`` misses setup on its metal-only mapping
  (r31); ``dual_narrow`` is the path for the second broadcast SoC.

- Release 1.2's goals on the cells' power, 15% below release 1.1's, are
  missed in all three revisions (8.6%, 5.0% and 9.0% below; runs r16, r17).
  What is left is mostly the registers' and the tree's clock power in the
  interpolators and the cost unit, whose gates are open in most cycles.
- Release 1.2's threshold recovery gives the slack of paths outside the
  metal-only change's cones back for power, down to a 15 ps margin at SS
  (+19.8 ps at the worst in the base). A later metal-only change other than
  the dual drop has that margin to work with outside those cones.
- The equivalence checker decides no point of the metal-only revision's
  netlist against the dual RTL (its new registers are spare flops holding
  complements); the relaid dual revision and the base are proved (r18).

- The dual-hypothesis revision adds 47 registers and the factor's selection,
  not the 8% of logic that the specification expected, so its utilization
  stays at 43.3% instead of about 48%. The function as specified reuses the
  symmetric path, and no logic is added to reach a size (change note).
- The rst_n bound (one core period) cannot be carried by the Liberty model,
  which is about 290 ps optimistic on rst_n at SS. The top must keep its own
  bound (integration notes).
- The router's model writer leaves the cell derates out of the
  clock-to-output and clock-tree arcs, so the flow scales those arcs by the
  5% derate (1.05 late, 0.95 early) before writing. check-lib then agrees
  with flat timing within 1.6 ps at every corner.
- The kit has one RC model, so the three SPEF files hold the same values.
- Power, IR drop and the SRAM paths rest on typical-only SRAM views and are
  estimates.
- The sign-off's rtl check rests 160 of 49,954 compare points (the candidate
  generator's scaling products) on 20,000 random cycles, as it notes.
