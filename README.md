# Mataura-IMD

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder. For each 16x16 luma CU it takes the motion estimator's integer
vectors, interpolates quarter-pel candidates from forward and backward
reference windows, costs them by Hadamard SATD and vector rate over seven
partitions, refines the symmetric mode, and returns the best partition with
its modes, vectors and costs. It is one flat block, `mataura_imd`, in ASAP7 at
1.1 GHz, with 10 SRAM macros. It comes in two revisions in one outline: the
base, and the dual-hypothesis revision, which adds dual-hypothesis prediction
for forward-only pictures through a patch in eco/. From release 1.1 the base
carries spare cells, and the dual-hypothesis revision is delivered two ways:
laid out afresh (`dual`), and as a change of metal and via layers only on the
base's routed layout (`dual_metal`). From release 1.3 both revisions also come
in a 1.25 GHz speed grade (`fast` and `dual_fast`) in the same outline and
pins. Release 1.4 adds a derivative of release 1.2's base and relaid dual
revision in a 2:1 outline of 273.51 x 136.62 um for a two-engine SoC
(`contrib` and `dual_contrib`), with its own pins, floorplan, grid, tree,
scan order, spare placement and abstract.

![Routed base of release 1.2: units by colour, cells outside the units by kind, spares in black with their cluster centres ringed](doc/layout_routed.png)

The picture is the routed base of release 1.2 in the frozen outline of
384.48 x 97.2 um (`make picture-routed`, run r17). doc/layout_routed_dual_metal.png
shows the metal-only revision of release 1.2, with the 259 spares it uses in
cyan (run r17), and doc/layout_routed_fast.png the 1.25 GHz grade's base
(run r19). doc/layout_routed_contrib.png shows the derivative's base in its
2:1 outline (run r24).

## Release 1.4

Release 1.4 is release 1.2's function in a 2:1 outline for a contribution
encoder that carries two engines, at the 1.1 GHz grade's clocks, modes and
port budgets, as two more revisions of release 1.2's sources: `contrib`,
the base, and `dual_contrib`, the dual-hypothesis revision laid out afresh,
both with the spare plan (plan, section "Release 1.4: a derivative in a
2:1 outline"). The die is 273.51 x 136.62 um; window fill enters on the
north edge, source pixels and vectors on the west, decisions leave on the
east, and clocks, resets, AHB and scan use the south edge with clk at its
middle. Release 1.4 is commit 37fdfc9 (flow, scripts, make rules,
configurations, views and pin table); runs/signoff.csv holds its record rows
from 7326d6b, and the commits after it add records and documents only.

The first floorplan, with the bank groups in the north corners, the stores
in the south-west and the centre units together, was kept as the
placement, congestion map and paths showed it (run r23): no pin entry is
congested, and the loop into u_cand's medians and the CU start are better
than in the 4:1 outline (-7.8 ps and met, against -19.1 and -19.7 ps before
the tree's repair), with 1 to 3% wire in every class. The pins were frozen
at that first layout. Its cells' power was 30.18 mW against the bound of
30.02 mW: the tree did not get cheaper from the south-middle pin, because
its leaves, not the way from the pin, set its power. Leaf clusters of up to
64 registers within 60 um (the derivative's setting only) took the tree
from 5.87 to 5.24 mW and the cells' power to 29.33 mW (r23, r24).

Both revisions gave SIGNOFF PASS against the derivative's limits in whole
runs with the record (r24): the base with 29 checks, then 30 with the
release bars; the dual revision with 30, its frozen check against the
derivative base among them. Setup at SS +16.7 and +22.4 ps, hold at FF
+6.0 and +9.9 ps, cells' power 29.33 of 30.02 mW and 26.60 of 27.52 mW, SLVT
3.0% and 3.5% of cells, IR 1.69% and 1.67%; every own step passed on both,
the routed netlists are EQUIVALENT to their RTL, and the two abstracts are
equal. From a clean checkout of cc2a502 beside the working tree, with an
empty build folder and HOME, `make signoff` built and signed off every
revision as one command (run r25, 154 minutes, exit 0): the grade's and the
derivative's four with the release bars, each SIGNOFF PASS (31, 31, 30 and
31 checks, lock and record among them), release 1.2's three SIGNOFF OPEN on
their listed goals, 112 own steps passed, the derivative's two abstracts
equal, and every layout equal to its release run's or r24's bit for bit.
`make rebuild-released` rebuilt all nine released layouts bit for bit, r20's
two of release 1.3 among them, and CI (.ci/run) passed from a clean clone
with an empty HOME: 23 steps, none failed, 19.1 minutes with the
derivative's placement, floorplan check and early run (r25).

Release 1.3 adds a 1.25 GHz speed grade (800 ps) for a three-engine encoder
SoC, in release 1.0's outline, pins and pin order, as two more revisions of
release 1.2's sources: `fast`, the base, and `dual_fast`, the dual-hypothesis
revision laid out afresh, both with the base's spare plan (plan, section
"Release 1.3: a 1.25 GHz speed grade"). Release 1.3 is commit 2d308ff
(constraints, flow, scripts, configurations and views); the commits after it
add records and documents only.

Release 1.2's flow and RTL closed both at 800 ps with the flow's own repair
(run r19): before the tree stage's repair 894 endpoints of the base and 994
of the dual revision failed at SS (WNS -88.7 and -144.6 ps), all logic of 12
to 26 cells in the interpolators, u_cand, the cost unit and the decider's
gate enables, and the repair's sizing and threshold choice closed every
class. No placement guidance and no RTL stage was needed, so the symmetric
loop and the latency table are release 1.2's and a CU takes 512 cycles. The
grade's own shift constraints bound the crossings by 800 ps as its limits
ask.

`make signoff`, one command with the record (run r20, 117 minutes, begun on
530f4b4; the grade's two ran on the code of 2d308ff, whose change touches
only the grade), built and signed off release 1.0's base, release 1.2's
three revisions and the grade's two: SIGNOFF OPEN for release 1.2's three
(29 checks passed, their listed goals on the cells' power open, every figure
as in r17) and SIGNOFF PASS with 30 checks for `fast` and `dual_fast`; every
own step passed, the routed netlists of both grade revisions are EQUIVALENT
to their RTL, and all five abstracts equal release 1.0's. The grade's two
were then signed off with the release bars (`--release`, run r21): SIGNOFF
PASS for both, 31 checks each, the record among them. The grade meets setup
at SS with +17.7 ps (base) and +15.4 ps (dual), hold at FF with +9.3 and
+10.1 ps, SLVT at 5.3% and 5.9% of cells, and the cells' power at 35.04 of
37.3 mW and 31.49 of 32.6 mW. Release 1.2's three keep their listed goals on
the cells' power. `make rebuild-released` rebuilt r08's, r07's, r12's, r13's
and r17's layouts bit for bit (r21). CI (.ci/run) passed on 38b9186, the code
of release 1.3, from a clean clone with an empty HOME: 20 steps and none
failed, the grade's early run among them (21 minutes). From a clean
checkout of eac125f with an empty build folder and HOME, `make signoff` ran
again as one command (run r22, 93 minutes, exit 0): the same verdicts, 76
own steps passed, the record checks passed, and every layout equal to the
release runs' bit for bit.

## Release 1.2

Release 1.2 is a power and area respin of the base, with both dual-hypothesis
revisions built again on it, in the same outline, pins, function and
metal-only path. Release 1.2 is commit 9a89494 (RTL patch, flow, scripts,
configurations and views); the commits after it add records and documents
only. Its base
carries 16 more clock gates (eco/power_gating.patch, applied to a copy of
rtl/), scan chains ordered along the clock tree, hold repair with the kit's
delay cells, an RVT tree, SRAMs clocked one tree level early and a threshold
recovery on the routed wires (plan, section "Release 1.2: power and area
recovery").

Each revision was signed off whole with the record (run r17): SIGNOFF OPEN
for all three, 29 checks passed and one open, the goal on the cells' power
(`cell_power_mw = power_mw - macro_power_mw`), which is listed in
signoff/pending. The cells' power fell 8.6% in the base (32.84 to 30.01 mW),
5.0% in the relaid dual revision (28.71 to 27.28) and -9.0% in the metal-only
one (30.09 to 27.38), against the 15% of the goals; three attempts (the
flow and the tree, RTL clock gating, threshold recovery and a power-priced
repair) are recorded in r16, and the target stays open. Every other target
of release 1.1 holds, and the base carries 3,193 hold buffers, under its
limit of 3,828 (7,656 in release 1.1). `make rebuild-released` rebuilt the
four released layouts from this checkout bit for bit (r18). Release 1.2 is
therefore not signed off as a whole: with the release bars (`--release`)
nothing may be open, and the cells' power is. The whole `make signoff`
target was not run as one command for release 1.2: r17 ran its step for
each revision (`make signoff-revision`) on the built release 1.0 base, and
`make check-lef-pair` compared the three abstracts with the base's. Release
1.3's one-command run (r20) signed off release 1.2's three again with the
same verdicts and figures. CI
(.ci/run) passed on ba3bc13 from a clean clone with an empty HOME, 19 steps
and none failed, the metal-only layout and its checks among them (about 26
minutes).

## Release 1.1

Release 1.1 is commit 4019205 (the flow and scripts of 0105ed2; the
commits after it change documents only). Its base and its metal-only
revision each gave SIGNOFF PASS with 30 checks in whole runs with the
record (r12 and r13), and a clean checkout of cb7a1f1 rebuilt the base's
routed DEF and views bit for bit. The relaid dual revision is release 1.0's
layout (r07). `make signoff SIGNOFF_FLAGS=--release`, run from a clean
checkout of 4019205 with an empty build folder and an empty HOME (run r14,
132 minutes), rebuilt release 1.0's base and all three revisions from RTL to
GDS with their views, and gave SIGNOFF PASS with the release bars for each
(30 checks each, nothing open, no pending row, record checks passed), every
own script passed, and the three abstracts equal the base's, and release
1.0's, in outline and pins. The routed layouts were bit for bit those of
r12, r13 and r07. CI (.ci/run) passed on 4019205 from a clean clone with an
empty HOME, 19 steps, the metal-only layout and its checks among them.

## Release 1.0

Release 1.0 holds the base and the relaid dual revision at commit 82faf46.
`make signoff SIGNOFF_FLAGS=--release`, run from a clean checkout with an
empty build folder (run r09, 83 minutes), gave SIGNOFF PASS with the release
bars for both. Its figures stay in runs/ (records r07 to r09).

## Targets and results

Each figure names the run in runs/ that measured it. The 1.25 GHz grade's
figures come from the one-command `make signoff` of r20 (its layouts are
r19's), which also reproduced release 1.2's figures below exactly. The
derivative's figures come from its whole sign-off runs with the record of
r24 (layouts from the flow of de1a712), which the clean-checkout run of r25
reproduced bit for bit with the release bars. Release
1.2's figures come from the whole sign-off runs with the record of r17 (the base on commit
ec43245, the two dual revisions on 9a89494, all three layouts from the flow of
9a89494); release 1.1's from r12, r07 and r13 (section "Release 1.1 figures"
below) and the census of r15.

| Target | Specification | Base, 1.2 | Dual, relaid, 1.2 | Dual, metal-only, 1.2 | Base, 1.25 GHz (fast) | Dual, 1.25 GHz (dual_fast) | Base, 2:1 derivative (contrib) | Dual, 2:1 derivative (dual_contrib) | Release 1.1 (base / relaid / metal-only) | Status |
|---|---|---|---|---|---|---|---|---|---|---|
| Cells' power on the workload, TT (`power_mw - macro_power_mw`) | 15% below release 1.1's: base at most 27.9 mW, relaid 24.40, metal-only 25.57; 1.25 GHz grade: at most release 1.1's scaled to the clock, 37.3 mW (fast), 32.6 (dual_fast); derivative: at most release 1.2's, 30.02 mW (contrib), 27.52 (dual_contrib) | 30.01 mW, -8.6% (r17) | 27.28 mW, -5.0% (r17) | 27.38 mW, -9.0% (r17) | 35.04 mW of 37.3 (r20) | 31.49 mW of 32.6 (r20) | 29.33 mW of 30.02 (r24) | 26.60 mW of 27.52 (r24) | 32.84 / 28.71 / 30.09 mW (r15) | open: missed after three attempts (r16), listed in signoff/pending; met for the grade and the derivative |
| Hold buffers (`make cell-kinds`) | base at most half of release 1.1's, 3,828 | 3,193 (r17) | 3,213 (r17) | the base's 3,193 | 3,087 (r20) | 3,317 (r20) | 2,444 (r24) | 2,298 (r24) | 7,656 / 5,627 / 7,656 (r15) | met |
| Leakage on the workload, TT | not higher than release 1.1's; the grade: reported | 1.340 mW (at most 1.3845, r17) | 1.336 mW (at most 1.357, r17) | 1.340 mW (at most 1.3849, r17) | 1.371 mW (r20) | 1.367 mW (r20) | 1.340 mW (r24) | 1.342 mW (r24) | 1.3845 / 1.357 / 1.3849 | met |
| Power on the workload, TT | reported | 100.0 mW, of it 70.0 for the SRAMs (r17, estimate) | 97.3 mW (r17, estimate) | 97.4 mW (r17, estimate) | 114.5 mW, of it 79.4 for the SRAMs (r20, estimate) | 111.0 mW (r20, estimate) | 99.4 mW, of it 70.1 for the SRAMs (r24, estimate) | 96.6 mW (r24, estimate) | 102.9 / 98.8 / 100.1 mW | figure only |
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0; the grade: 800 ps | +19.8 ps (r17) | +20.9 ps (r17) | +8.6 ps (r17) | +17.7 ps (r20) | +15.4 ps (r20) | +16.7 ps (r24) | +22.4 ps (r24) | +41.8 / +27.4 / +42.2 ps | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (r17) | +10.1 ps (r17) | +8.4 ps (r17) | +9.3 ps (r20) | +10.1 ps (r20) | +6.0 ps (r24) | +9.9 ps (r24) | +7.0 / +9.0 / +6.8 ps | met |
| Scan shift, 10 ns | slack >= 0 | setup +452.1 ps, hold +8.4 ps (r17) | setup +460.6 ps, hold +10.1 ps (r17) | setup +233.5 ps, hold +8.4 ps (r17) | setup +535.3 ps, rst_n recovery +183.7 ps, hold +9.3 ps (r20) | setup +500.2 ps, rst_n recovery +155.5 ps, hold +10.1 ps (r20) | setup +652.7 ps, rst_n recovery +539.1 ps, hold +6.0 ps (r24) | setup +621.1 ps, rst_n recovery +444.7 ps, hold +9.9 ps (r24) | setup +395.5 / +391 / +164.5 ps | met |
| Port budgets and port-register skew | the specification's budgets; the grade keeps the absolute budgets, skew within 5% of 800 ps | sdc, constrained and clocks checks pass, port skew 21.0 ps of 45.5 (r17) | the same, 12.4 ps (r17) | the same, 21.1 ps (r17) | sdc, constrained and clocks checks pass, port skew 20.7 ps of 40 (r20) | the same, 15.9 ps of 40 (r20) | sdc, constrained and clocks checks pass, port skew 15.5 ps of 45.5 (r24) | the same, 12.2 ps (r24) | 6.2 / 9.9 / 6.3 ps | met |
| SLVT share | at most 35% of cells, and no higher than release 1.1's | 2.7% (vt-share, r17) | 2.1% (r17) | 2.7% (r17) | 5.3% (vt-share, r20) | 5.9% (r20) | 3.0% (vt-share, r24) | 3.5% (r24) | 9.9% / 6.4% / 9.9% | met |
| Static IR drop | at most 3% a rail | 1.75% (r17, estimate) | 1.76% (r17, estimate) | 1.75% (r17, estimate) | 1.99% (r20, estimate) | 2.00% (r20, estimate) | 1.69% (r24, estimate) | 1.67% (r24, estimate) | 1.76% each | met |
| Sustained throughput | at most 563 cycles a CU; the grade: 512 | 512 (r17) | 512 (r17) | 512 (r17) | 512 (r20) | 512 (r20) | 512 (r24) | 512 (r24) | 512 each | met |
| Coverage | 90% of lines and branches | 99.7%, 95.4% (r17) | 99.7%, 95.4% (r17) | the dual RTL's, 99.7%, 95.4% (r17) | 99.7%, 95.4% (r20) | 99.7%, 95.4% (r20) | 99.7%, 95.4% (r24) | 99.7%, 95.4% (r24) | 99.7%, 98.1% each | met; the gating patch's kept load conditions add 16 unreachable branches, see open items |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 (r17); 28 of 30, 17 of 20 with `--seed 2` (before 70b88aa) | 26 of 30, 18 of 20 (r17); 28 of 30, 17 of 20 with `--seed 2` | 26 of 30, 18 of 20 (r17) | 26 of 30, 18 of 20 (r20) | 26 of 30, 18 of 20 (r20) | 26 of 30, 18 of 20 (r24) | 26 of 30, 18 of 20 (r24) | 26 of 30, 18 of 20 each | met |
| Scan | full scan | 16,514 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r17) | 16,379, all on the chains (r17) | 16,514, all on the chains (r17) | 16,516 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r20) | 16,561 scan flops, all on the chains; chains shift (r20) | 16,510 scan flops, all on the 16 chains; chains shift (scan-census, scan-sim, r24) | 16,555 scan flops, all on the chains; chains shift (r24) | the same | met |
| Outline, pins and pin order | frozen against release 1.0; the derivative: 273.51 x 136.62 um, its own pins frozen at its first clean layout | frozen check passes; abstract equal to release 1.0's (check-lef-pair) | frozen against the base; abstract equal to the base's | frozen with base_layers; abstract equal to the base's | frozen against release 1.0; abstract equal to the base's (check-lef-pair, r20) | the same (r20) | 273.51 x 136.62 um, the die's width, height and area goals pass; pins frozen at the first layout (r23), the kept abstract rebuilt equal (r24) | frozen against the derivative base; abstract equal to it (check-lef-pair, r24) | the same | met |
| Metal-only change | metal and via layers only, timing closed with spares and routing | - | - | M2 to M7 and V1 to V6 differ, no cell added, removed, moved or resized, 258 spares taken and 355 nets routed again (frozen base_layers and gds-diff, r17) | - | - | - | - | 250 spares, 414 nets (r13) | met |
| Spare plan | the plan's mix by master and flavour, coverage distance | 1,242 in 53 clusters, the plan's mix exactly, farthest logic cell 34.7 um of 36 (spare-census, r17); one coverage cluster fewer than release 1.1's, since the plan adds them only beyond the reach | none | the same, 258 in use (spare-census, r17) | 1,278 in 55 clusters, the plan's mix exactly, farthest logic cell 34.8 um (spare-census, r20) | 1,260 in 54 clusters, the plan's mix exactly, farthest logic cell 35.2 um (spare-census, r20) | 1,224 in 52 clusters, the plan's mix exactly, farthest logic cell 34.0 um (spare-census, r24) | 1,206 in 51 clusters, the plan's mix exactly, farthest logic cell 33.9 um (spare-census, r24) | 1,260 in 54, 35.1 um; 250 in use (r13) | met |
| Signal layers, DRC | M1 to M7, no DRC | M2 to M7, 0 DRC, 0 opens (r17) | the same (r17) | the same (r17) | M2 to M7, 0 DRC (r20) | the same, 0 DRC (r20) | M2 to M7, 0 DRC (r24) | the same, 0 DRC (r24) | the same | met |
| Equivalence with the RTL | proved | placed base EQUIVALENT, 1,198 points (`make equivalence`, r18) | routed netlist EQUIVALENT, 1,198 points (r18) | INCONCLUSIVE, no point decided (r18); the sign-off's rtl and equiv checks pass (r17) | routed netlist EQUIVALENT, 1,198 points (`make equivalence-routed`, r19, r20) | the same (r19, r20) | routed netlist EQUIVALENT (`make equivalence-routed`, r24) | the same (r24) | base only | open for the metal-only netlist, see open items |
| Released layouts rebuilt | r08, r12, r13, r07 from HEAD, bit for bit; r17's three from release 1.3; r20's two from release 1.4 | DEF, GDS and netlists equal for all nine (`make rebuild-released`, r25; r21 for seven, r18 for the first four) | the same (r21) | the same (r21) | - | - | - | - | - | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, goals open (r17, ec43245; again in r20) | SIGNOFF OPEN, 29 passed, goals open (r17, 9a89494; again in r20) | SIGNOFF OPEN, 29 passed, goals open (r17, 9a89494; again in r20) | SIGNOFF PASS, 30 checks (r20); with the release bars SIGNOFF PASS, 31 checks (r21) | SIGNOFF PASS, 30 checks (r20); with the release bars SIGNOFF PASS, 31 checks (r21) | SIGNOFF PASS, 29 checks with the record (r24); with the release bars SIGNOFF PASS, 30 checks (r24), and from a clean checkout (r25) | SIGNOFF PASS, 30 checks with the record (r24); with the release bars from a clean checkout SIGNOFF PASS, 31 checks (r25) | SIGNOFF PASS each (r12, r07, r13; r14 with the release bars) | release 1.2 open: the cells' power goals; the 1.25 GHz grade and the derivative met |

### Release 1.1 figures

Runs r12 (base with spares), r07 (dual, relaid) and r13 (dual, metal-only)
are whole sign-off runs with the record; r14 is `make signoff` with the
release bars from a clean checkout, which passed for all three (section
Release 1.1).

| Target | Specification | Base, release 1.1 | Dual, relaid | Dual, metal-only | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +41.8 ps (r12) | +27.4 ps (r07) | +42.2 ps (r13) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.0 ps (r12) | +9.0 ps (r07) | +6.8 ps (r13) | met |
| Scan shift, 10 ns | slack >= 0 | setup +395.5 ps, hold +7.0 ps (r12) | setup +391 ps, hold +9.0 ps (r07) | setup +164.5 ps, hold +6.8 ps (r13) | met |
| Port budgets and port-register skew | the specification's budgets | sdc, constrained and clocks checks pass, port skew 6.2 ps (r12) | the same, port skew 9.9 ps (r07) | the same, port skew 6.3 ps (r13) | met |
| Sustained throughput | at most 563 cycles a CU | 512 (workload, r12) | 512 (dual workload, r07) | 512 (dual workload, r13) | met |
| Cells | about 48,000 (base), about 8% more after the drop | 72,059 synthesized, 87,007 placed with 1,260 spares (r12) | 69,814 synthesized (-3.1%), 81,492 placed (r07) | the base's cells, 250 spares in use (r13) | base: planned size corrected (plan, section Sizes); dual: the 8% is not reached, see open items |
| Utilization, plan's definition | 44% (base), about 48% (dual) | 44.8% routed (r12) | 43.3% routed (r07) | the base's | base met; dual open, see open items |
| Outline and pins | die at most 37,372 um2; all revisions in one outline with the same pins | 384.48 x 97.2 um, frozen against release 1.0 (r12) | frozen against the base (r07) | frozen against the base, with base_layers (r13) | met |
| Metal-only change | metal and via layers only | - | - | M2 to M7 and V1 to V6 differ, no cell added, removed, moved or resized, 414 nets rerouted (frozen base_layers and gds-diff, r13) | met |
| Scan | full scan | 16,514 scan flops, all on the 16 chains (scan-census, r12) | 16,379, all on the chains | 16,514, all on the chains, the drop's 47 registers among them (r13) | met |
| SLVT share | at most 35% of cells | 9.9% (vt-share, r12 layout) | 6.4% (r07) | 9.9% (vt-share, r13 layout) | met |
| Static IR drop | at most 3% a rail | 1.76% (r12, estimate) | 1.76% (r07, estimate) | 1.76% (r13, estimate) | met |
| Signal layers, DRC | M1 to M7, no DRC | routed on M2 to M7, 0 DRC (r12) | the same (r07) | the same (r13) | met |
| Power on the workload, TT | reported | 102.9 mW (r12, estimate) | 98.8 mW (r07, estimate) | 100.1 mW (r13, estimate) | figure only |
| Coverage | 90% of lines and branches | 99.7%, 98.1% (r12) | 99.7%, 98.1% (r07) | 99.7%, 98.1% (r13) | met |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 (r12) | 26 of 30, 18 of 20 (r07) | 26 of 30, 18 of 20 (r13) | met; margin, see open items |
| Hand-off views | GDS, netlists, DEF, SPEF, SDC, LEF, Liberty at SS, TT and FF, in both modes | built by make, equal to views/base, view checks pass (r14) | the same (views/dual, r14) | the same (views/dual_metal, r14); all three abstracts equal the base's and release 1.0's (check-lef-pair, r14) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (r12, 0105ed2); with the release bars from a clean checkout (r14, 4019205) | SIGNOFF PASS, 30 checks (r07); with the release bars (r09, and r14 against the base with spares) | SIGNOFF PASS, 30 checks (r13, 0105ed2; first pass r11); with the release bars (r14, 4019205) | met |

## Open items

signoff/pending lists the first, the cells' power goals of release 1.2; the
others are not sign-off items. The 1.25 GHz grade and the derivative have no
open sign-off item.

- The derivative's margins. Its base holds hold at FF with +6.0 ps (release
  1.2's 4:1 base: +8.4 ps), the worst a scan hop from a spare flop into a
  chain; the larger leaf clusters raised the tree's skew from 36.7 to
  48.6 ps at SS, with the port registers' spread at 15.5 ps of 45.5 and the
  registers' clock slew at 39.9 ps of the sign-off's 60 ps at TT (r24).
  Its cells' power is 0.69 mW under the bound in the base and 0.92 mW in
  the dual revision.
- The derivative's wires. Routed signal wire is 0.8% longer than in the 4:1
  outline (524,709 against 520,400 um), most of it in the interpolators,
  which stand under their bank groups down to the south edge; the tree's
  saving more than covers it (r23, r24).
- The derivative has no metal-only revision: its base carries the spares
  and the factor registers' reserve, so the dual drop could be made in metal
  on it, but release 1.4 delivers the dual revision laid out afresh only.

- Metal-fix headroom of the 1.25 GHz grade. The grade keeps the 15 ps repair
  margin, which covers an added load only, and drops the factor registers'
  50 ps reserve (plan, section "Release 1.3"). u_cand's held and direct
  vectors, medians, scaling products and factor registers, u_seq's window
  buffer entries and accept beats, and u_decide's left and symmetric vectors
  are closed within 20 to 85 ps, where a metal fix cannot insert a gate
  (about 70 ps); 23% of u_cand's and 42% of u_seq's register inputs are in
  that range (``make register-slack``, r19; hand-off note, section "The
  1.25 GHz grade").
- The grade's ID. The ID register is the RTL's, so the 1.25 GHz grade reads
  as the 1.1 GHz grade of the same revision; software tells them apart by
  the part, not the register map.
- The grade's dual revision takes 31.49 mW of its 32.6 mW bound (3.4% below
  it), the base 35.04 of 37.3 mW. The grade was not tuned for power beyond
  release 1.2's flow: its SLVT share is 5.3% and 5.9% of cells, and its
  extra power over release 1.2 is mostly the clock's (r20).

- Cells' power (release 1.2). The goals of 15% below release 1.1 are missed
  in all three revisions: 30.01 mW against 27.9 in the base, 27.28 against
  24.40 in the relaid dual revision, 27.38 against 25.57 in the metal-only one
  (r17). Three attempts are recorded in r16: the flow (scan order, hold
  delay cells, RVT tree, early SRAM clocks; 32.84 to 31.82 mW), 16 RTL
  clock gates (to 30.26) and threshold recovery (to 30.01); smaller tree
  cells and a repair priced by the workload's power cost more. What is left
  is the registers' own power (12.5 mW) and the tree (5.8 mW) of pipelines
  whose gates are open in 36 to 94% of cycles, the interpolators and the
  cost unit taking 25.0 of the 30.0 mW. The census's classes price 1.75 mW
  more, 1.48 of it in 1,193 quiet free-running flops (the interpolators'
  phases, the register block's parameters) that this release did not gate.
- Equivalence of the metal-only netlist (release 1.2). The checker finds no
  pairing of its registers with the dual RTL's (the change's spare flops
  hold complements) and decides no point, with and without the resets
  named (r18). The sign-off's own rtl and equiv checks pass on it (r17).
- Slack spent on power (release 1.2). The threshold recovery takes setup
  slack at SS down to the margin that the metal-only change needs (15 ps
  and a 5 ps guard in the flow's timing): the base's worst slack is +19.8 ps
  against +41.8 in release 1.1. The factor registers' cones and the cones of
  the metal-only change's paths keep theirs, and the metal-only revision
  meets timing at +8.6 ps (r17). A later metal-only change other than the
  dual drop has only the 15 ps margin on paths outside those cones.
- Branch coverage (release 1.2). Each register behind a new clock gate keeps
  its own load condition, whose else-branch the gated clock never reaches:
  16 such branches are uncovered, and branch coverage is 95.4% against 98.1%
  in release 1.1 (bar 90%).

- Size of the late drop. The specification expected about 8% more logic and
  utilization near 48% after the drop. The function as specified reuses the
  symmetric path and adds 47 registers and the factor's selection, and
  synthesis moved the whole count by -3.1% for reasons outside the patch
  (run r07). No logic is added to reach a size, so both figures stay as
  measured. The metal-only form needs 250 spare cells.
- Mutant margin. The default draw catches 26 of 30, exactly the bar, in every
  revision. A second draw (`--seed 2`) caught 27 of 30 on release 1.0. The
  remaining survivors change nothing at the ports that any input reaches,
  except the SATD lane's input enable, which only the 6- and 7-lane runs
  catch (design review, row C7).
- Estimates. Power, IR drop and the SRAM paths rest on typical-only SRAM
  views.
- Hand-off views. The timing models cannot carry the rst_n bound, and the
  three SPEF files are equal because the kit has one RC model (hand-off note,
  section "Open items").
- The metal-only form's select on the factor operand relies on the factor
  registers loading only in steps 3, 4 and 5 (it is dual and param_step[1],
  not the RTL's dual and step 3). The sign-off's rtl check proves the change
  register by register against the dual RTL, and the spares' scan chains
  shift in the shift simulation, but no pattern set tests the changed logic
  for stuck-at faults.
- The relaid dual revision carries no spares, like release 1.0's base.
- The sign-off's lock check compares with the specification's locked limits
  where they are present, and has nothing to compare in a clean checkout
  without them. Runs in the working tree pass it, and so did r25's clean
  checkout, which stood beside it.

## Building

    make place                  # synthesis through global placement, build/
    make layout                 # on to clock trees, routing, fill and GDS
    make views                  # netlists, DEF, SPEF, LEF abstract, Liberty, integration SDC
    make signoff                # release 1.0's base, then base, dual_metal, dual, fast, dual_fast, contrib and
                                # dual_contrib: layout, views, the sign-off command, own scripts, and the abstracts
                                # against the base's (the derivative's against each other);
                                # SIGNOFF_RELEASE_REVISIONS names the revisions held to the release bars
    make REVISION=dual layout   # the dual-hypothesis revision laid out afresh, in build/dual/
    make REVISION=dual_metal layout  # the same as a metal-only change of the base, in build/dual_metal/
    make REVISION=fast layout   # the base at the 1.25 GHz grade, in build/fast/ (REVISION=dual_fast: the dual revision)
    make REVISION=contrib layout  # the derivative's base in the 2:1 outline, in build/contrib/ (REVISION=dual_contrib)
    make placement-figures      # group-to-centre wire length and peak cell density of a placed layout
    make pin-table              # the hand-off note's pin table (REVISION=contrib: the derivative's)
    make endpoint-classes       # failing setup endpoints at SS by class, on the tree stage before its repair
    make register-slack         # register inputs of u_cand, u_seq, u_regs and u_decide by setup slack, routed
    make RELEASE=1.0 layout     # release 1.0's base without spares, in build/base_1.0/ (RELEASE=1.1: release_1.1/)
    make rebuild-released       # the layouts of r08, r07, r12, r13, r17 and r20 rebuilt and compared with their digests
    make power-census           # power by group and unit, gating, hold and repair buffers of a signed-off layout
    make power-estimate         # the flow's power of a layout stage on a sign-off run's workload activity
    make spare-census           # spares by cluster, master and flavour against the plan's mix
    make gds-diff REVISION=dual_metal  # GDS layers that the metal-only change alters
    make scan-census            # scan flops on and off the chains
    make check-floorplan        # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim               # shift a pattern through all 16 chains
    make check-views            # the views against the routed block
    make equivalence            # placed netlist against the RTL (EQUIVALENCE_LAYOUT for another, tools/README.rst)
    bash .ci/run                # what CI runs

CI (.ci/run, `make ci`) lays out release 1.2's base and its metal-only
revision to GDS with their checks, places the 1.25 GHz grade's base and the
derivative's base, runs the floorplan check on release 1.2's and the
derivative's placed bases and the early sign-off on all three placed bases,
and runs the function checks of the base and dual RTL. The relaid dual
revisions, the grade's and the derivative's routed layouts, their views and
every whole sign-off run are built only by `make signoff`.

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes. `RELEASE` (1.0, 1.1 or 1.2, the default) selects a
release's sources, patches, flow settings and build folders; the 1.25 GHz
grade's revisions build on release 1.2's sources, with constraints/func_fast.sdc
and the grade's limits, and so do the derivative's, with the 1.1 GHz grade's
constraints, the derivative's limits and the slot's floorplan settings
(flow/config.tcl). From release 1.2
the base's RTL is rtl/ with eco/power_gating.patch, in build/rtl, and the
dual revision's RTL, built by `make dual-rtl`, is that with
eco/dual_hypothesis.patch on top. The metal-only revision's change is
derived by eco/derive_patch.py from the base's and the dual revision's
synthesized netlists, put onto spares by eco/map_patch.py, and applied to the
routed base by flow/eco_metal.tcl.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in tools/README.rst. OpenROAD and KLayout draw the pictures, KLayout
merges the GDS, and Verilator runs the testbench inside sign-off. Python 3
with NumPy runs the reference model, and pytest its tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of the base, one module a file |
| eco/ | the dual-hypothesis revision as a patch to rtl/, its make rules and unit bench, and the metal-only change's derivation and mapping |
| models/ | simulation models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test cases (made by model/gen_cases.py) |
| constraints/ | SDC by mode (func, shift) and the 1.25 GHz grade's func |
| flow/ | layout and view scripts, one a stage |
| scripts/ | own checks, pictures and the pin table |
| signoff/ | sign-off configurations of the seven revisions and the locked limits of both grades and the derivative |
| views/ | hand-off LEF, Liberty and integration SDC of each revision |
| doc/ | plan, interface, integration notes, hand-off note, change note, design review |
| runs/ | table of runs and their records |
| tools/ | everything that names a particular tool |
