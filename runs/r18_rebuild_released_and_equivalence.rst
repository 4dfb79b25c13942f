r18: released layouts rebuilt, and the dual netlists' equivalence
=================================================================

Released layouts
----------------

``make rebuild-released THREADS=4`` on commit 9a89494 (HEAD's flow, with
release 1.2's settings behind ``RELEASE``) rebuilt the four released
layouts in their own build folders and compared their synthesized and
routed netlists, routed DEF and GDS with the digests of the release runs
(runs/released.sha256; the GDS digests leave out the records' time stamps):

::

    RELEASED r08 PASS: 4 of 4 files equal      release 1.0's base (build/base_1.0)
    RELEASED r07 PASS: 4 of 4 files equal      release 1.0's relaid dual (build/release_1.0/dual)
    RELEASED r12 PASS: 4 of 4 files equal      release 1.1's base (build/release_1.1)
    RELEASED r13 PASS: 4 of 4 files equal      release 1.1's metal-only revision (build/release_1.1/dual_metal)

It took 9 minutes (8m57s) and exited 0. Release 1.0's base had been built
in the same session from the same commit's flow, for the base's frozen check.

This covers design review R21: rtl/ and the dual patch are as released,
release 1.2's RTL edits are a patch of their own, and the finish's threshold
recovery, the taps of the metal-only change and the factor select's
exception from reach buffers act in release 1.2 alone.

Equivalence of the dual revisions' routed netlists
--------------------------------------------------

The equivalence checker ran on the routed netlists of release 1.2's dual
revisions against the dual RTL (build/dual/rtl, the base's sources with the
gating patch and the dual change), with ``scan_en`` held at 0 and the scan
outputs left out, as ``make equivalence`` does for the base (commit
9c86704 and later, whose layouts these are):

- Relaid dual revision, ``make equivalence REVISION=dual
  EQUIVALENCE_LAYOUT=build/dual/layout/final.odb THREADS=4``: EQUIVALENT,
  exit 0, 1,198 of 1,198 compare points (134 outputs and 818 SRAM pins,
  registers free), 44 s.
- Metal-only revision, ``make equivalence REVISION=dual_metal
  EQUIVALENCE_LAYOUT=build/dual_metal/layout/final.odb
  EQUIVALENCE_HINTS=build/synth/stages EQUIVALENCE_BUDGET_S=900``:
  INCONCLUSIVE, exit 2, no compare point decided: "no relation between the
  registers was found". A second job with the resets named (``reset:
  {rst_n: 0, hresetn: 0}``, four cycles) ran out of its 900 s budget with
  the same answer. The metal-only change's 47 new registers are spare scan
  flops that hold the complement of the dual netlist's registers (their D is
  the inverted next state, read through QN), and synthesis of the base had
  dropped registers that the dual RTL keeps, so the checker finds no pairing
  of the two register sets. This stays open: the metal-only netlist is
  proved against the dual RTL only by the sign-off's own rtl and equiv
  checks (r17, which pass), not by this checker.

Shift path of the metal-only revision
-------------------------------------

Release 1.1's metal-only revision had +164.5 ps of shift setup at SS against
the base's +395.5 ps (r12, r13). The base's figure was the rst_n recovery
check, and its worst shift register path +647.5 ps. The metal-only worst is
the path from the hclk spare flop spare_h46_sdfhx1_2 (the drop's
``u_regs.held_dist[18]``) to the clk spare flop spare_c40_sdfhx1_0
(``u_regs.pending_fwd2[0]``), through the spares g09 BUFx2, g17 INVx1, c39
AND4, c40 AND5, c37 OA332 and g18 INVx1: a crossing of the held set, whose
budget is the constraints' ``set_max_delay`` of one clk period (909 ps)
from hclk to clk, less the capture flop's setup (24.1 ps). The relaid dual
revision's same path had +552.6 ps. In release 1.2 (r17) the metal-only
revision's shift setup at SS is setup +233.5 ps at SS, on the same kind of path (spare_h47_sdfhx1_3 to spare_g18_sdfhx1_1), against +452.1 ps in the base.
