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
placed DEF of run r02.

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against the latest measured figure, with the run (runs/) and
commit that made it.

| Target | Specification | Result | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, WNS >= 0 | WNS +3.6 ps at placement | r02, 19c4bf5 | open until routed and signed off |
| Hold at FF | WNS >= 0, 8 ps uncertainty | not measured (no clock tree yet) | | open |
| Sustained throughput | at most 563 cycles a CU | 512 cycles a CU (test=workload) | 19c4bf5 | met in the RTL testbench |
| Size | about 48,000 cells (base) | 72,688 cells synthesized | r02, 19c4bf5 | planned size corrected, see doc/plan.rst |
| Utilization (plan's definition) | 44% base | 40.3% placed, die 389.3 x 98.3 um | r02, 19c4bf5 | open until routed |
| SLVT share | at most 35% of cells | 5.5% placed | r02, 19c4bf5 | met at placement |
| Static IR drop | at most 3% a rail | not run | | open |
| Routing layers | M1 to M7 | signals set to M2 to M7 | | open until routed |
| Sign-off | SIGNOFF PASS | not run | | open |

## Building

    make place            # synthesis through global placement, build/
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
