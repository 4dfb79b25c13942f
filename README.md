# Mataura-IMD

Mataura-IMD is the inter mode decision engine of an 8K AVS2 broadcast
encoder. For each 16x16 luma CU it takes the motion estimator's integer
vectors, interpolates quarter-pel candidates from forward and backward
reference windows, costs them by Hadamard SATD and vector rate over seven
partitions, refines the symmetric mode, and returns the best partition with
its modes, vectors and costs. It is one flat block, `mataura_imd`, in ASAP7 at
1.1 GHz, with 10 SRAM macros (18 in release 1.5). The dual-hypothesis
revisions add dual-hypothesis prediction for forward-only pictures through a
patch in eco/.

The repository delivers release 1.2's base (`base`), its dual-hypothesis
revision as a change of metal and via layers only (`dual_metal`) and laid out
afresh (`dual`), all at 1.1 GHz in the 384.48 x 97.2 um outline. Release 1.3
adds the 1.25 GHz grade of both (`fast`, `dual_fast`) in the same outline and
pins, and release 1.4 the derivative in a 2:1 outline of 273.51 x 136.62 um
(`contrib`, `dual_contrib`). Release 1.5 builds each window bank from two
fakeram7_256x32, 18 macros in all, in release 1.0's outline of
384.48 x 97.2 um and its pins (`narrow`, `dual_narrow`). Release 1.6 puts
the dual drop onto `narrow`'s masks in metal and via layers only
(`dual_narrow_metal`). Release 1.7 gives every revision AVS2's vector
derivations and a commit handshake with a defined state after reset, and
lays each one out again. Release 1.0's base is built as the frozen reference
for the outline and pins.

![Routed base of release 1.2: units by colour, cells outside the units by kind, spares in black with their cluster centres ringed](doc/layout_routed.png)

Routed base in the 384.48 x 97.2 um outline (`make picture-routed`, run r31).

## Targets and results

Setup is at SS with 5% OCV (909 ps, or 800 ps for the 1.25 GHz grade) and
hold at FF, both with slack >= 0 required. The cells' power is
`power_mw - macro_power_mw` on the workload at TT, against the revision's
bound. The static IR drop limit is 3% a rail, and its figures are estimates
on typical-only SRAM views. Each row names the run that measured its figures
and the run's commit as runs/README.rst gives it.

| Revision | Sign-off | Setup, SS | Hold, FF | Cells' power against bound | IR drop | Run, commit |
|---|---|---|---|---|---|---|
| `base` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +16.3 ps | +10.9 ps | 30.21 against 27.9 mW | 1.75% | r31, 0fef465 |
| `dual_metal` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +8.5 ps | +10.9 ps | 27.57 against 25.57 mW | 1.75% | r31, 0fef465 |
| `dual` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +20.1 ps | +10.2 ps | 26.83 against 24.40 mW | 1.75% | r31, 0fef465 |
| `fast` (1.3) | SIGNOFF PASS, 30 checks | +17.2 ps | +9.8 ps | 35.01 against 37.3 mW | 1.99% | r31, 0fef465 |
| `dual_fast` (1.3) | SIGNOFF PASS, 30 checks; own check-lib misses by 15.7 ps | +21.3 ps | +4.6 ps | 32.09 against 32.6 mW | 2.00% | r31, 0fef465 |
| `contrib` (1.4) | SIGNOFF PASS, 29 checks (frozen N/A) | +22.9 ps | +10.0 ps | 29.53 against 30.02 mW | 1.68% | r31, 0fef465 |
| `dual_contrib` (1.4) | SIGNOFF PASS, 30 checks | +18.9 ps | +9.7 ps | 26.73 against 27.52 mW | 1.68% | r31, 0fef465 |
| `narrow` (1.5) | SIGNOFF PASS, 30 checks | +22.4 ps | +8.0 ps | 29.87 against 30.02 mW | 1.76% | r31, 0fef465 |
| `dual_narrow` (1.5) | SIGNOFF PASS, 30 checks | +22.0 ps | +8.9 ps | 27.17 against 27.52 mW | 1.75% | r31, 0fef465 |
| `dual_narrow_metal` (1.6) | SIGNOFF FAIL, 28 checks passed: setup open (listed), slew on the same mapping (listed after the run) | -162.9 ps | +8.7 ps | 27.29 against 30.02 mW | 1.76% | r31, 0fef465 |

All figures are from release 1.7's one-command `make signoff` (r31), which
recorded its figures (`--record`), so the record check is N/A and the
release bars were not run. `dual_narrow_metal` misses setup on its metal-only
mapping and is not signed off; `dual_narrow` is the SoC's path. Release
1.2's three are SIGNOFF OPEN on their cells' power goals, which
signoff/pending lists.

## Closed and open

Closed:

- Release 1.7 (commit 0fef465). Every revision's scaled vectors are AVS2's
  and its commit handshake has a defined state after reset, each with a test
  that fails on the earlier RTL (model tests and regenerated cases, the dual
  unit bench, `make sim-commit`). All ten revisions were laid out again and
  signed off by `make signoff` (r31): SIGNOFF PASS for `fast`, `dual_fast`,
  `contrib`, `dual_contrib`, `narrow` and `dual_narrow`; `dual_metal`
  closed timing on its new mapping.
- CI passed from a clean clone in 387 s, 32 steps in six lanes (r31).
- Releases 1.6 (03592cd), 1.5 (ac74990), 1.4 (37fdfc9) and 1.3 (2d308ff).
  Their layouts, and every release run before r31, were made from the RTL
  before the repair; they rebuild bit for bit with `make rebuild-released`
  at commit f3b955a (r30).

Open:

- `dual_narrow_metal` misses setup by 162.9 ps at SS on its per-tag d_fwd2
  and ENABLE[8] registers, whose select comes from the late CU start, after
  three mappings and a fourth derivation (r31), and ten spare-gate inputs
  are over the slew limit on that mapping. Both are listed in
  signoff/pending.
- `dual_fast`'s own Liberty check finds one arc (hclk to hrdata[4]) 15.7 ps
  pessimistic in the model at SS (r31).
- The project's own equivalence of the metal-only netlists against the dual
  RTL is undecided (r18, r29); the sign-off's rtl and equiv checks pass.
- Release 1.2's cells' power goals of 15% below release 1.1, missed after
  three attempts (r16, r17): 30.21 against 27.9 mW (`base`), 26.83 against 24.40
  (`dual`) and 27.57 against 25.57 (`dual_metal`) in r31. They stand in
  signoff/pending.
- Two parts of the handshake repair, the core reset's mask on the
  acknowledge and the refill wait of its synchronizer, are not seen at the
  ports at the specified clocks (design review R44).
- Margins. `dual_fast` holds hold at FF with +4.6 ps (r31). `dual_metal`
  keeps +8.5 ps of setup.
- Release 1.5: `dual_narrow`'s skew was 57.0 ps in r27 and is 29.9 ps in
  r31; the SRAM inputs' fewer hold buffers are half explained (r28).

doc/releases.rst holds each release's figures, runs and open items.

## Building

    make place                  # synthesis through global placement, build/
    make layout                 # clock trees, routing, fill and GDS
    make views                  # netlists, DEF, SPEF, LEF abstract, Liberty, integration SDC
    make signoff                # every revision to GDS with views, sign-off and own scripts
    make REVISION=dual layout   # also dual_metal, fast, dual_fast, contrib, dual_contrib, narrow, dual_narrow,
                                # dual_narrow_metal
    make RELEASE=1.0 layout     # release 1.0's base without spares, in build/base_1.0/
    make rebuild-released       # r31's base and narrow against their digests (earlier runs: at f3b955a)
    make equivalence            # placed netlist against the RTL
    make check-floorplan        # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim               # shift a pattern through all 16 chains
    bash .ci/run                # what CI runs

`make signoff` builds release 1.0's base and every revision's patched
sources, then runs four lanes side by side, each in its own build folders
at `SIGNOFF_THREADS` (2): release 1.2's `base`, `dual_metal`, `dual`; the
grade's `fast`, `dual_fast`; the 2:1 derivative's `contrib`,
`dual_contrib`; and the 32-bit-bank derivative's `narrow`,
`dual_narrow_metal`, `dual_narrow`. Each metal-only revision follows its
base in its lane. The sign-off command runs one revision at a time across
the lanes, on `SIGNOFF_CORES`. Each revision gets its layout, views,
sign-off and own scripts; then the abstracts are compared with the base's
(the 2:1 derivative's with each other, the 32-bit-bank derivative's with
release 1.0's). `SIGNOFF_RELEASE_REVISIONS` names the revisions held to the
release bars. Other targets give the records' figures and checks:
`placement-figures`, `pin-table`, `endpoint-classes`, `register-slack`,
`power-census`, `power-estimate`, `spare-census`, `gds-diff`,
`scan-census`, `check-views`, `equivalence-routed`, `sram-hold` and, for a
metal-only revision, `tap-table` (the change's taps, factor paths, select
start points and new registers at SS and FF) and `metal-base` (the base
against its release run's digests).

.ci/run installs pytest and NumPy and runs `make ci`, which patches the
shared sources and then runs six lanes side by side at pinned thread counts
(15 in all): the base RTL's function checks with the model tests and the
commit handshake bench, the dual RTL's function checks, unit bench and
handshake bench, and the placed bases of release 1.2
(with equivalence, scan and threshold checks), of the 1.25 GHz grade, of
the 2:1 derivative and of `narrow`, each with its floorplan check, spoiled
case and early sign-off. CI places these four bases only; every routed
layout, the metal-only ones included, every view and every whole sign-off
run are built by `make signoff`.

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes. `RELEASE` (1.0, 1.1 or 1.2, the default) selects a
release's sources, patches, flow settings and build folders. The 1.25 GHz
grade's revisions build on release 1.2's sources with
constraints/func_fast.sdc and the grade's limits. The derivative's build on
them with the 1.1 GHz constraints, the derivative's limits and the slot's
floorplan settings (flow/config.tcl); the 32-bit-bank derivative's with its
limits and memory settings, from rtl/ with eco/power_gating.patch and
eco/narrow_banks.patch in build/narrow_src. From release 1.2 the base's RTL
is rtl/ with eco/power_gating.patch, in build/rtl, and the dual revision's
RTL (`make dual-rtl`) adds eco/dual_hypothesis.patch. A metal-only
revision is keyed in the Makefile's table by its base, dual revision, memory
set and base release run; its change is derived by eco/derive_patch.py from
the two synthesized netlists and the routed base, put onto spares by
eco/map_patch.py, and applied to the routed base by flow/eco_metal.tcl.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions in tools/README.rst. A revision is signed off only when
the command reports SIGNOFF PASS. OpenROAD and KLayout draw the pictures,
KLayout merges the GDS, and an open simulator runs the testbench inside
sign-off. Python 3 with NumPy runs the reference model, and pytest its
tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of the base, one module a file |
| eco/ | RTL patches (clock gating, dual hypothesis), the metal-only change's derivation and mapping |
| models/ | simulation models of the SRAM macros and the clock gate cell |
| tb/, model/, tests/cases/ | testbench, Python reference model, generated test cases |
| constraints/ | SDC by mode, and the 1.25 GHz grade's |
| flow/ | layout and view scripts, one a stage |
| scripts/ | own checks, pictures and the pin table |
| signoff/ | sign-off configurations by revision, locked limits, pending items |
| views/ | hand-off LEF, Liberty and integration SDC of each revision |
| doc/ | plan, interface, integration notes, hand-off note, change note, design review, releases |
| runs/ | table of runs and their records |
| tools/ | everything that names a particular tool |
