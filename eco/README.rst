Dual-hypothesis revision
========================

The dual-hypothesis revision (ID revision 2) is the frozen base RTL with one
patch, ``dual_hypothesis.patch``. We never edit ``rtl/``. Make copies it to
``build/dual/rtl/`` and applies the patch there, and ``design_dual.json``
names that copy in the same order as ``design.json`` names ``rtl/``.

In a dual CU the odd slots take dual-hypothesis steps in place of symmetric
steps. A CU is dual when ENABLE[8] of its parameter set and bit [7] of its
record's beat 0 are both set. The step's point, center, compare and rate are
those of a symmetric step. Only the second vector differs, which is the point
scaled by d_fwd2 / d_fwd with its sign kept, and the mode in the decision beat
is 6. With ENABLE[8] clear the revision behaves as the base, apart from the ID
register.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Change
   * - ``imd_cand.sv``
     - takes ``param_dist_fwd2`` and registers it beside the other distances,
       keeps record bit [7] with the other flags, and sets ``dual`` at step 2
       of the CU's parameter steps. At step 3 ``factor_sym`` takes
       d_fwd2 * recip(d_fwd) in place of d_bwd * recip(d_fwd) in a dual CU,
       refinement launches negate only when ``dual`` is clear, and
       ``desc_mode`` gives 6 for the refinement slots of a dual CU
   * - ``imd_regs.sv``
     - ID reads 0x02494D44
   * - ``mataura_imd.sv``
     - ``param_dist_fwd2`` wired to ``u_cand``

The factor is chosen once a CU, on the input of ``factor_sym``, and ``dual``
is a register, so the symmetric loop keeps its stages and its 4 spare cycles
(Mataura-IMD plan, section "Symmetric loop"). From sym_done to the answer of
the next step takes 3 cycles in dual and symmetric CUs alike.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``dual-rtl``
     - ``build/dual/rtl/*.sv``, remade only when the content of ``rtl/`` or
       the patch changes. The patch must apply without fuzz.
   * - ``dual-edit``
     - a work copy, ``build/dual/edit/a/rtl`` as taken from ``rtl/`` and
       ``build/dual/edit/b/rtl`` with the patch applied
   * - ``dual-patch``
     - ``dual_hypothesis.patch`` written again from the work copy
   * - ``dual-lint``
     - Verilator's ``-Wall`` lint with the waivers of ``dual_lint.vlt``, and
       the simulator's lint
   * - ``dual-sim-base``
     - every run of ``SIM_RUNS`` in Verilator, the base testbench on the dual
       RTL, built in ``build/dual/bench``
   * - ``dual-sim-cases``
     - the workload, pictures and edges runs on the cases ``dual_workload``,
       ``dual_pictures`` and ``dual_edges``
   * - ``dual-sim-lanes``
     - the simulator's LANES check on the dual RTL
   * - ``dual-unit``
     - the unit bench ``imd_cand_dual_tb.sv`` of ``u_cand``
   * - ``dual-unit-bad``
     - the same bench on a copy whose refinement always negates, which must
       fail

To change the revision, run ``make dual-edit``, edit the files under
``build/dual/edit/b/rtl``, run ``make dual-patch`` and commit the patch.
Remove ``build/dual/edit`` before the next edit.

The base testbench expects ID revision 1, so each of its reads of the ID
fails on the dual RTL until the testbench knows revision 2. Note that the
testbench ends a run after 20 failed checks, which cuts the regs and mixed
runs short. Every other check of ``dual-sim-base`` must pass.

Unit bench
----------

``imd_cand_dual_tb.sv`` drives ``u_cand`` with one record at a time and
checks every refinement step against its own scaling: the mode, use bits,
both vectors and the rate, for the four combinations of ENABLE[8] and record
bit [7], a dual scale that clips, and 400 random CUs. It also checks DIRECT,
whose backward vector must stay negated in a dual CU, and the cycles from
sym_done to the next step's answer. The last line is ``UNIT PASS``.
