Mataura-IMD change note: the dual-hypothesis revision
=====================================================

The dual-hypothesis revision (ID 0x02494D44) adds dual-hypothesis prediction
for forward-only pictures to the base revision (ID 0x01494D44). What the
mode does at the ports and registers is in the interface document (section
"Dual-hypothesis revision"), and its arithmetic in the plan (sections
"Symmetric loop" and "Candidates"). This note gives what changed between the
two revisions and what it did to the layout's figures.

RTL
---

The base RTL stays frozen. The revision is one patch, applied by make to a
copy of the RTL, and every base case decides alike on both revisions with
ENABLE[8] clear.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``imd_cand``
     - takes d_fwd2 from the parameter set and keeps record bit [7]. At CU
       start it sets a ``dual`` flag from ENABLE[8] and bit [7], loads the
       refinement's factor with d_fwd2 x recip(d_fwd) in place of d_bwd x
       recip(d_fwd), launches the refinement's scaling without negation, and
       gives mode 6 in the refinement slots' descriptors
   * - ``imd_regs``
     - the ID register's revision byte is 2
   * - ``mataura_imd``
     - d_fwd2 wired from u_regs to u_cand

The patch adds 47 registers. 36 of them are in u_regs, where the base's
synthesis had dropped the held, pending and per-tag copies of d_fwd2 and
ENABLE[8] because nothing read them. The other 11 are in u_cand. No stage is
added to the symmetric loop: the factor is chosen once a CU, on the input of
its register, so the loop keeps its 4 spare cycles.

Layout
------

The revision is synthesized and laid out by the base's scripts with the same
settings, in the base's frozen outline (384.48 x 97.2 um). The macro places
and every pin's edge, layer and position come from the same scripts and the
same port lists, and the sign-off's frozen check finds the die, the core,
the pin shapes and the pin order equal to the base's. The two LEF abstracts
have the same outline and the same 485 pins. The scan chains are stitched by
the same rule on the revision's own placement, so their lengths differ
(hand-off note, section "Scan").

Metal-only path
---------------

From release 1.1 the same change can be made on the base's masks, in metal
and via layers only (``make REVISION=dual_metal layout``). It starts from the
routed base with spares, so the base's cells, fill and taps, its outline and
its pins stay as they are, which the sign-off's frozen check confirms against
the base's routed DEF (base_layers, pins, pin order and outline). The change
takes 250 of the base's 1,260 spare cells (plan, sections Spare cells and
Metal-only change):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Spares taken
     - Cells
     - For
   * - scan flops
     - 47
     - the drop's registers, 38 on clk and 9 on hclk, each storing its
       complement so that the net named after the register carries its
       value; the two behind u_cand's clock gates take a hold mux on the
       gate's enable
   * - inverters
     - 84
     - those complements, and the inverters of the copied cones
   * - AO32, OA332, AO332, OAI22, AO21, AND2 to AND5, OR2, OR3, NAND2
     - 69
     - the new registers' next-state logic, the refinement's negation and the
       descriptor mode bits
   * - AO22
     - 10
     - the factor operand select (8, in the fast group) and the two hold muxes
   * - buffers
     - 40
     - dual's readers outside the fast group, and base nets and new registers
       whose readers lie far from their driver

Of these, 50 sit in the fast group beside the factor operand mux: dual and
dist_fwd2 among 16 flops, the select and its step-bit inverter, and the
eight operand AO22s.

The ID's revision byte moves by reconnecting the inputs of the output
buffers of hrdata[24] and hrdata[25]. The change reroutes only the nets
whose connections it touches, and the GDS differs from the base's on these
layers, which are the masks that the change needs:

.. list-table::
   :header-rows: 1

   * - Layers that differ
     - GDS layer/datatype
   * - M2, M3, M4, M5, M6, M7
     - 20/0, 30/0, 40/0, 50/0, 60/0, 70/0
   * - V1, V2, V3, V4, V5, V6
     - 21/0, 25/0, 35/0, 45/0, 55/0, 65/0

M1, V0 and every base layer are unchanged, and so are the pin and label
layers, the 217,616 placed instances of the top cell and their placement
(run r13).

The comparison is ``make gds-diff REVISION=dual_metal``, an XOR of every
layer in KLayout, and ``make gds-diff-bad`` shows it failing on a copy of the
base with one cell moved by a site.

Metal-only path on the 32-bit-bank derivative
---------------------------------------------

Release 1.6 puts the same change onto release 1.5's ``narrow`` in metal and
via layers only (``make REVISION=dual_narrow_metal layout``, plan, section
"Release 1.6: the dual drop on the 32-bit-bank derivative, in metal only").
The revision's function is ``dual_narrow``'s, which stays the SoC's
fallback. Before any mapping, the rules check that ``narrow`` as built
equals the layout of its release run r27, digest for digest, and refuse it
otherwise (``make metal-base``).

The change is derived from ``narrow``'s and ``dual_narrow``'s synthesized
netlists. A base net is reused only where its driver computes the same
function in ``narrow``'s routed netlist: repair had complemented the input
of 84 of ``narrow``'s inverters, and the first mapping, which read one of
them by its synthesized function, failed the sign-off's equivalence on two
u_regs registers (run r29). The change takes 265 of ``narrow``'s 1,257
spare cells:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cluster kind
     - Used
     - Masters (used of present)
   * - fast (1)
     - 46 of 75
     - 13 of 20 SDFHx1 (dual, dist_fwd2[7:0] and four u_regs registers
       whose readers lie near), 8 AO22x1 (the
       factor operand select), 17 INVx1, both INVx2, 2 AND2x2, 1 NAND2x1, all
       3 BUFx4
   * - control (8 of 10)
     - 127 of 420
     - 19 SDFHx1, 18 AO32x1, 16 OA332x1, 4 AO332x1, 13 BUFx2, 8 BUFx4, 34
       inverters and 20 other gates
   * - fabric clock (4 of 4)
     - 24 of 48
     - 9 SDFHx1 on hclk, 4 AO32x1, all 4 BUFx2, 7 INVx1
   * - general (16 of 42)
     - 68 of 714
     - 6 SDFHx1, 22 buffers, 26 inverters, 14 other gates

No hold cell was used; 82 remain. The masks that change are those of release
1.2's metal-only revision: M2 to M7 and V1 to V6 (``make gds-diff
REVISION=dual_narrow_metal``: 12 of 38 layers differ, the 201,796 placed
instances equal). M1, V0 and every base layer, the pins, the abstract and
the integration constraints are ``narrow``'s.

Timing classes that the change touched, at SS on ``narrow`` and on the
mapping (flow's extraction, ``make tap-table``): the select's start
param_step[1] from +27.9 to +10.9 ps, the factor registers' inputs from
+48.4 to +10.9 ps, dist_bwd from +58.4 to +35.4 ps at worst, the 36 new
u_regs registers' inputs +155.9 ps and u_cand's 11 +243.6 ps. Hold at FF
stays at +15.2 ps or more on every tap. The sign-off measured +18.9 ps of
setup at SS and +9.9 ps of hold at FF for the whole block. The mapping by
release 1.2's rule closed at its first whole sign-off, so no register was
copied and no clock pin moved. The cells' power on the dual workload is
26.961 mW, 0.13 mW below ``dual_narrow`` laid out afresh.

Metal-only paths on release 1.7's bases
---------------------------------------

Release 1.7 derives the change again on the repaired ``base`` and
``narrow`` (run r31), whose digests the rules check first. Three rules of the
mapping are new. A new gate whose change cells lie far from it gets a reach
buffer, as a base net or register does. An AO332 that synthesis uses for
three two-input products, with a pin repeated in each three-input term, takes
the AO222 rule (AO22 then AO32), because the spares hold two AO332 a cluster.
Gates are mapped one at a time, the one with most neighbours already on
spares first, at their mean, so that a register's cone stays in its
clusters. ``dual_metal`` takes 302 spares and 5 ties and meets setup with
+8.5 ps at SS. ``dual_narrow_metal`` takes 294 spares and misses setup by
162.9 ps on the per-tag d_fwd2 and ENABLE[8] registers, whose select comes
from the CU start 535 ps after the clock; it is not delivered.

Effect on the figures
---------------------

Both revisions from their whole sign-off runs (runs/, records r08 and r07).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r08)
     - Dual (r07)
     - Change
   * - synthesized cells
     - 72,059
     - 69,814
     - -3.1%
   * - registers
     - 16,334
     - 16,381
     - +47
   * - placed cells
     - 82,978
     - 81,492
     - -1.8%
   * - cell area (um2)
     - 13,147
     - 13,118
     - -0.2%
   * - utilization, plan's definition
     - 43.4%
     - 43.3%
     -
   * - setup slack, func, SS (ps)
     - +24.3
     - +27.4
     - +3.1
   * - hold slack, func, FF (ps)
     - +7.4
     - +9.0
     - +1.6
   * - power on the workload, TT (mW)
     - 101.3
     - 98.8
     - -2.5%
   * - static IR drop
     - 1.76%
     - 1.76%
     -
   * - cycles a CU, workload
     - 512
     - 512 (dual workload)
     -

The specification expected the drop to add about 8% of logic and to bring
utilization to about 48%. The function as specified reuses the symmetric
path, so it needs only the registers and the factor's selection above, and
no logic is added to reach a size. The synthesized count moved by -3.1%
because synthesis relaxes the whole clock by how far its worst path misses,
and that path (mvin_valid into u_vec, which the patch does not touch) came
out 28 ps shorter in the revision's estimate. The interpolators, which the
patch does not touch either, account for most of the difference. Power
is measured on each revision's own workload (the dual one forward-only, with
its refinement in dual steps), and 70 mW of it is the SRAMs' in both (their
views' own power, 34 mW, and the 36 mW that the limits assume on top), so the
2.5 mW difference lies in the cells.
