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
base's routed layout (`dual_metal`).

![Routed base of release 1.1: units by colour, cells outside the units by kind, spares in black with their cluster centres ringed](doc/layout_routed.png)

The picture is the routed base of release 1.1 in the frozen outline of
384.48 x 97.2 um (`make picture-routed`, run r12). doc/layout_routed_dual_metal.png
shows the metal-only revision, with the 250 spares it uses in cyan (run r12).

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

Each figure names the run in runs/ that measured it. Runs r12 (base with
spares), r07 (dual, relaid) and r13 (dual, metal-only) are whole sign-off
runs with the record; r14 is `make signoff` with the release bars from a
clean checkout, which passed for all three (section Release 1.1).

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

None of these is a sign-off item, so signoff/pending is empty.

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
  without them. Runs in the working tree pass it.

## Building

    make place                  # synthesis through global placement, build/
    make layout                 # on to clock trees, routing, fill and GDS
    make views                  # netlists, DEF, SPEF, LEF abstract, Liberty, integration SDC
    make signoff                # release 1.0's base, then base, dual and dual_metal: layout, views,
                                # the sign-off command, own scripts, and the abstracts against the base's
    make REVISION=dual layout   # the dual-hypothesis revision laid out afresh, in build/dual/
    make REVISION=dual_metal layout  # the same as a metal-only change of the base, in build/dual_metal/
    make SPARES=0 layout        # release 1.0's base without spares, in build/base_1.0/
    make gds-diff REVISION=dual_metal  # GDS layers that the metal-only change alters
    make scan-census            # scan flops on and off the chains
    make check-floorplan        # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim               # shift a pattern through all 16 chains
    make check-views            # the views against the routed block
    make equivalence            # placed netlist against the RTL
    bash .ci/run                # what CI runs

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes. The dual revision's RTL is built by `make dual-rtl`
from rtl/ and eco/dual_hypothesis.patch. The metal-only revision's change is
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
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout and view scripts, one a stage |
| scripts/ | own checks, pictures and the pin table |
| signoff/ | sign-off configurations of the three revisions and the locked limits |
| views/ | hand-off LEF, Liberty and integration SDC of each revision |
| doc/ | plan, interface, integration notes, hand-off note, change note, design review |
| runs/ | table of runs and their records |
| tools/ | everything that names a particular tool |
