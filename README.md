# Mataura-IMD

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder. For each 16x16 luma CU it takes the motion estimator's integer
vectors, interpolates quarter-pel candidates from forward and backward
reference windows, costs them by Hadamard SATD and vector rate over seven
partitions, refines the symmetric mode, and returns the best partition with
its modes, vectors and costs. It is one flat block, `mataura_imd`, in ASAP7 at
1.1 GHz, with 10 SRAM macros.

![Placed layout: forward interpolator west, backward east, cost, decision and candidates in the center, window banks along the north edge](doc/layout.png)

The picture is made by `make picture` (scripts/layout_picture.py) from the
placed DEF of run r04, in the frozen outline of 384.48 x 97.2 um.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (runs/) and commit that made it. Sign-off
figures come from the whole sign-off run named.

| Target | Specification | Result | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +17.9 ps (func, SS) | r04, ff05d0e | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.8 ps (func and shift) | r04, ff05d0e | met |
| Scan shift, 10 ns | slack >= 0 | setup +251 ps, hold +5.8 ps | r04, ff05d0e | met |
| Port budgets and port-register skew | as the specification | sdc and clocks checks pass, port skew 8.2 ps | r04, ff05d0e | met |
| Sustained throughput | at most 563 cycles a CU | 512 cycles a CU (test=workload) | r04, ff05d0e | met |
| Size | about 48,000 cells (base) | 72,523 synthesized, 84,886 placed | r04, ff05d0e | planned size corrected (Mataura-IMD plan, section Sizes) |
| Utilization, plan's definition | 44% base | 43.9% routed, die 384.48 x 97.2 um (frozen) | r04, ff05d0e | met |
| SLVT share | at most 35% of cells | 7.8% routed (make vt-share on the r04 layout) | r04, ff05d0e | met |
| Static IR drop | at most 3% a rail | VDD 1.76%, VSS 1.69% (estimate) | r04, ff05d0e | met |
| Signal layers | M1 to M7 | routed on M2 to M7, 0 DRC | r04, ff05d0e | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (base) | r05, 0be6226 | met for the base |

The base is signed off by the sign-off command (run r05). Still open: the
hand-off views (LEF abstract and Liberty model), which the flow does not
write yet, and the dual-hypothesis revision, which is not built yet, so the
second revision's targets are all open. Power and IR drop rest on
typical-only SRAM views and are estimates. The RTL is frozen (Mataura-IMD
plan, section RTL freeze).

## Building

    make place            # synthesis through global placement, build/
    make layout           # on to clock trees, routing, fill and GDS
    make signoff          # layout, the sign-off command and the own scripts
    make check-floorplan  # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim         # shift a pattern through all 16 chains
    make vt-share         # SLVT share of cells
    make equivalence      # placed netlist against the RTL
    bash .ci/run          # what CI runs

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in tools/README.rst. OpenROAD draws the pictures, KLayout merges the
GDS, and Verilator runs the testbench inside sign-off. Python 3 with NumPy
runs the reference model, and pytest its tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| models/ | simulation models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test cases (made by model/gen_cases.py) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout scripts, one a stage |
| scripts/ | own checks and pictures |
| signoff/ | sign-off configuration and locked limits |
| doc/ | plan, interface, integration notes, design review |
| runs/ | table of runs and their records |
| tools/ | everything that names a particular tool |
