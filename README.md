# Mataura-IMD

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder. For each 16x16 luma CU it takes the motion estimator's integer
vectors, interpolates quarter-pel candidates from forward and backward
reference windows, costs them by Hadamard SATD and vector rate over seven
partitions, refines the symmetric mode, and returns the best partition with
its modes, vectors and costs. It is one flat block, `mataura_imd`, in ASAP7 at
1.1 GHz, with 10 SRAM macros. It comes in two revisions in one outline: the
base, and the dual-hypothesis revision, which adds dual-hypothesis prediction
for forward-only pictures through a patch in eco/.

![Placed base: forward interpolator west, backward east, cost, decision and candidates in the center, window banks along the north edge](doc/layout.png)

The picture is the placed base in the frozen outline of 384.48 x 97.2 um
(`make picture`, run r08). doc/layout_routed.png shows the routed base at
full size, with units, macros, a legend and maps of cell density and track
use (`make picture-routed`, run r06, commit d645ff1).

## Release 1.0

Release 1.0 holds both revisions at commit 82faf46, and later commits change
documents only. `make signoff SIGNOFF_FLAGS=--release`, run from a clean
checkout with an empty build folder (run r09, 83 minutes), rebuilt both
revisions from RTL to GDS with their hand-off views and gave SIGNOFF PASS
with the release bars for each, with nothing open and no pending row, and
every own script passed. Its figures lie within 2% of runs/signoff.csv (the
sign-off's record check), and both routed layouts were bit for bit those of
runs r07 and r08. The hand-off note (doc/handoff.rst) lists what the
integrators receive, and the change note (doc/change_dual.rst) what the late
drop changed.

## Targets and results

Each figure names the run in runs/ that measured it. Runs r08 (base) and r07
(dual) are whole sign-off runs, and r09 is `make signoff` from a clean
checkout.

| Target | Specification | Base | Dual hypothesis | Status |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +24.3 ps (r08) | +27.4 ps (r07) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.4 ps (r08) | +9.0 ps (r07) | met |
| Scan shift, 10 ns | slack >= 0 | setup +361 ps, hold +7.4 ps (r08) | setup +391 ps, hold +9.0 ps (r07) | met |
| Port budgets and port-register skew | the specification's budgets | sdc, constrained and clocks checks pass, port skew 7.9 ps (r08) | the same, port skew 9.9 ps (r07) | met |
| Sustained throughput | at most 563 cycles a CU | 512 (workload, r08) | 512 (dual workload, r07) | met |
| Cells | about 48,000 (base), about 8% more after the drop | 72,059 synthesized, 82,978 placed (r08) | 69,814 synthesized (-3.1%), 81,492 placed, +47 registers (r07) | base: planned size corrected (plan, section Sizes); dual: the 8% is not reached, see open items |
| Utilization, plan's definition | 44% (base), about 48% (dual) | 43.4% routed, outline set at 44% (r08) | 43.3% routed (r07) | base met; dual open, see open items |
| Outline and pins | die at most 37,372 um2; both revisions in one outline with the same pins | 384.48 x 97.2 um (goals check, r08) | same die, core, pin shapes and pin order (frozen check, r07); same abstract outline and 485 pins (check-lef-pair) | met |
| SLVT share | at most 35% of cells | 7.5% (vt-share, r08 layout) | 6.4% (r07) | met |
| Static IR drop | at most 3% a rail | 1.76% (r08, estimate) | 1.76% (r07, estimate) | met |
| Signal layers, DRC | M1 to M7, no DRC | routed on M2 to M7, 0 DRC (r08) | the same (r07) | met |
| Power on the workload, TT | reported | 101.3 mW (r08, estimate) | 98.8 mW (r07, estimate) | figure only |
| Coverage | 90% of lines and branches | 99.7%, 98.1% (r08) | 99.7%, 98.1% (r07) | met |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 (r08) | 26 of 30, 18 of 20 (r07) | met; margin, see open items |
| Hand-off views | GDS, netlists, DEF, SPEF, SDC, LEF, Liberty at SS, TT and FF | built by make, equal to views/base, view checks pass (r09) | the same, and both abstracts equal in outline and pins (r09) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (r08, aa91586); with the release bars from a clean checkout (r09, 82faf46) | SIGNOFF PASS, 30 checks (r07, d9d177b); with the release bars (r09, 82faf46) | met |

## Open items

These stay open in release 1.0. None is a sign-off item, so signoff/pending
is empty.

- Size of the late drop. The specification expected about 8% more logic and
  utilization near 48% after the drop. The function as specified reuses the
  symmetric path and adds 47 registers and the factor's selection, and
  synthesis moved the whole count by -3.1% for reasons outside the patch
  (run r07). No logic is added to reach a size, so both figures stay as
  measured.
- Mutant margin. The default draw catches 26 of 30, exactly the bar, in both
  revisions. A second draw (`--seed 2`) caught 25 of 30 before the edges case
  was extended and 27 of 30 after. The remaining survivors change nothing at
  the ports that any input reaches, except the SATD lane's input enable,
  which only the 6- and 7-lane runs catch (design review, row C7).
- Estimates. Power, IR drop and the SRAM paths rest on typical-only SRAM
  views.
- Hand-off views. The timing models hold the functional mode only and cannot
  carry the rst_n bound, and the three SPEF files are equal because the kit
  has one RC model (hand-off note, section "Open items").
- The sign-off's lock check compares with the specification's locked limits
  where they are present, and had nothing to compare in the clean checkout
  of r09. Runs r07 and r08, in the working tree, passed it.

## Building

    make place                  # synthesis through global placement, build/
    make layout                 # on to clock trees, routing, fill and GDS
    make views                  # netlists, DEF, SPEF, LEF abstract, Liberty, integration SDC
    make signoff                # both revisions: layout, views, the sign-off command, own scripts
    make REVISION=dual layout   # the dual-hypothesis revision, in build/dual/
    make check-floorplan        # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim               # shift a pattern through all 16 chains
    make check-views            # the views against the routed block
    make equivalence            # placed netlist against the RTL
    bash .ci/run                # what CI runs

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes. The dual revision's RTL is built by `make dual-rtl`
from rtl/ and eco/dual_hypothesis.patch.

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
| eco/ | the dual-hypothesis revision as a patch to rtl/, its make rules and unit bench |
| models/ | simulation models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test cases (made by model/gen_cases.py) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout and view scripts, one a stage |
| scripts/ | own checks, pictures and the pin table |
| signoff/ | sign-off configurations of both revisions and the locked limits |
| views/ | hand-off LEF, Liberty and integration SDC of each revision |
| doc/ | plan, interface, integration notes, hand-off note, change note, design review |
| runs/ | table of runs and their records |
| tools/ | everything that names a particular tool |
