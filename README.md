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
384.48 x 97.2 um and its pins (`narrow`, `dual_narrow`). Release 1.0's base
is built as the frozen reference for the outline and pins.

![Routed base of release 1.2: units by colour, cells outside the units by kind, spares in black with their cluster centres ringed](doc/layout_routed.png)

Routed base of release 1.2 in the 384.48 x 97.2 um outline (`make picture-routed`, run r17).

## Targets and results

Setup is at SS with 5% OCV (909 ps, or 800 ps for the 1.25 GHz grade) and
hold at FF, both with slack >= 0 required. The cells' power is
`power_mw - macro_power_mw` on the workload at TT, against the revision's
bound. The static IR drop limit is 3% a rail, and its figures are estimates
on typical-only SRAM views. Each row names the run that measured its figures
and the run's commit as runs/README.rst gives it.

| Revision | Sign-off | Setup, SS | Hold, FF | Cells' power against bound | IR drop | Run, commit |
|---|---|---|---|---|---|---|
| `base` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +19.8 ps | +8.4 ps | 30.01 against 27.9 mW | 1.75% | r17, ec43245 |
| `dual_metal` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +8.6 ps | +8.4 ps | 27.38 against 25.57 mW | 1.75% | r17, 9a89494 |
| `dual` (1.2) | SIGNOFF OPEN, 29 checks passed, cells' power open | +20.9 ps | +10.1 ps | 27.28 against 24.40 mW | 1.76% | r17, 9a89494 |
| `fast` (1.3) | SIGNOFF PASS, 31 checks with the release bars (r21, r25) | +17.7 ps | +9.3 ps | 35.04 against 37.3 mW | 1.99% | r20, 2d308ff |
| `dual_fast` (1.3) | SIGNOFF PASS, 31 checks with the release bars (r21, r25) | +15.4 ps | +10.1 ps | 31.49 against 32.6 mW | 2.00% | r20, 2d308ff |
| `contrib` (1.4) | SIGNOFF PASS, 30 checks with the release bars (r24, r25) | +16.7 ps | +6.0 ps | 29.33 against 30.02 mW | 1.69% | r24, de1a712 |
| `dual_contrib` (1.4) | SIGNOFF PASS, 31 checks with the release bars (r25) | +22.4 ps | +9.9 ps | 26.60 against 27.52 mW | 1.67% | r24, de1a712 |
| `narrow` (1.5) | SIGNOFF PASS, 31 checks with the release bars (r28), 30 with the record (r27) | +19.4 ps | +8.4 ps | 29.57 against 30.02 mW | 1.75% | r27, d86e821 |
| `dual_narrow` (1.5) | SIGNOFF PASS, 31 checks with the release bars (r28), 30 with the record (r27) | +21.7 ps | +9.2 ps | 27.09 against 27.52 mW | 1.75% | r27, d86e821 |

Release 1.2's three revisions are SIGNOFF OPEN on their cells' power goals,
which signoff/pending lists, so release 1.2 is not signed off. They gave the
same verdicts and figures in the one-command runs r20, r22 and r25 (r25
counts 30 checks passed, with the lock check applied). The clean-checkout
run r25 (cc2a502) rebuilt the grade's and the derivative's layouts bit for
bit, so their figures stand as r20's and r24's.

## Closed and open

Closed:

- Release 1.5 (commit ac74990). `narrow` and `dual_narrow` gave SIGNOFF
  PASS with the record, 30 checks each (r27), and with the release bars
  from a clean checkout, 31 checks each, views rebuilt equal (r28); frozen
  against release 1.0's pins and outline, own steps passing, both abstracts
  equal release 1.0's, routed netlists EQUIVALENT (r27, r28).
- Release 1.4 (commit 37fdfc9). `contrib` and `dual_contrib` gave SIGNOFF
  PASS with the record (r24) and with the release bars from a clean
  checkout (r25). Their routed netlists are EQUIVALENT to the RTL, and the
  two abstracts are equal (r24).
- Release 1.3 (commit 2d308ff). `fast` and `dual_fast` gave SIGNOFF PASS
  with the release bars, 31 checks each (r21, again in r25). Their
  abstracts equal release 1.0's (r20).
- `make signoff` from a clean checkout of cc2a502 built and signed off every
  revision as one command, exit 0, 112 own steps passed (r25).
  `make rebuild-released` rebuilt all eleven released layouts, release
  1.4's two among them, bit for bit (r28).
- CI passed from a clean clone in 23 steps, none failed, in 19.1 minutes
  (r25), and in 27 steps with release 1.5's base, none failed (r28).

Open:

- Release 1.2's cells' power goals of 15% below release 1.1: 30.01 mW
  against 27.9 (`base`), 27.28 against 24.40 (`dual`) and 27.38 against
  25.57 (`dual_metal`), missed after three attempts (r16, r17). They stand
  in signoff/pending.
- Equivalence of the metal-only netlist of release 1.2 is inconclusive, with
  no point decided (r18). The sign-off's rtl and equiv checks pass on it
  (r17).
- Margins. The derivative's base holds hold at FF with +6.0 ps (r24). In
  the 1.25 GHz grade, 23% of u_cand's and 42% of u_seq's register inputs are
  closed within 20 to 85 ps, where a metal fix cannot insert a gate (r19).
- Release 1.5: the SRAM inputs took fewer hold buffers than release 1.2's
  base (140 against 221, r27): the tree clocks the source store earlier
  against its launching registers, about half of it from the 120 um leaf
  clusters and half from the floorplan and placement, so its inputs need no
  buffer (r28). `dual_narrow`'s skew is 57.0 ps (r27). There is no
  metal-only form of the 32-bit-bank derivative.

- CI with release 1.5's four steps takes 46.7 minutes beside one sign-off
  run (r28), against the 25 minutes asked; the routed layouts have not yet
  left CI for `make signoff`.
- `make signoff` of HEAD with release 1.5's two revisions has not been
  completed as one command from a clean checkout: r28 stopped it after
  release 1.2's three revisions (all as before) and signed off release
  1.5's by the command's per-revision step.

doc/releases.rst holds each release's figures, runs and open items.

## Building

    make place                  # synthesis through global placement, build/
    make layout                 # clock trees, routing, fill and GDS
    make views                  # netlists, DEF, SPEF, LEF abstract, Liberty, integration SDC
    make signoff                # every revision to GDS with views, sign-off and own scripts
    make REVISION=dual layout   # also dual_metal, fast, dual_fast, contrib, dual_contrib, narrow, dual_narrow
    make RELEASE=1.0 layout     # release 1.0's base without spares, in build/base_1.0/
    make rebuild-released       # the layouts of r08, r07, r12, r13, r17, r20 and r24 against their digests
    make equivalence            # placed netlist against the RTL
    make check-floorplan        # utilization, keep-outs, pins, macro orientation, chains
    make scan-sim               # shift a pattern through all 16 chains
    bash .ci/run                # what CI runs

`make signoff` builds release 1.0's base, then `base`, `dual_metal`,
`dual`, `fast`, `dual_fast`, `contrib`, `dual_contrib`, `narrow` and
`dual_narrow`. It runs the sign-off command and the own scripts on each, and
compares the abstracts with the base's (the 2:1 derivative's with each other,
the 32-bit-bank derivative's with release 1.0's).
`SIGNOFF_RELEASE_REVISIONS` names the revisions held to the release bars.
Each revision builds in its own folder (build/dual/, build/dual_metal/,
build/fast/, build/contrib/ and so on). Other targets give the records'
figures and checks: `placement-figures`, `pin-table`, `endpoint-classes`,
`register-slack`, `power-census`, `power-estimate`, `spare-census`,
`gds-diff`, `scan-census`, `check-views`, `equivalence-routed` and
`sram-hold` (hold at the SRAMs' inputs by pin kind, memory and unit).

.ci/run installs pytest and NumPy and runs
`make ci THREADS=8 SIGNOFF_CORES=8`. `make ci` lays out release 1.2's base
and its metal-only revision to GDS with their checks, and places the
1.25 GHz grade's base, the 2:1 derivative's base and the 32-bit-bank
derivative's base (`narrow`). It runs the floorplan check on release 1.2's
and both derivatives' placed bases (with its spoiled case on release 1.2's
and on `narrow`), the early sign-off on all four placed bases, and the
function checks of the base and dual RTL. The relaid dual revisions, the
grade's and the derivatives' routed layouts, their views and every whole
sign-off run are built only by `make signoff`.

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
RTL (`make dual-rtl`) adds eco/dual_hypothesis.patch. The metal-only change is
derived by eco/derive_patch.py from the two synthesized netlists, put onto
spares by eco/map_patch.py, and applied to the routed base by
flow/eco_metal.tcl.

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
