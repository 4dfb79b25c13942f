r07: the dual-hypothesis revision, SIGNOFF PASS in the frozen outline
=====================================================================

The dual-hypothesis revision is the frozen base RTL with the patch in eco/
(26 lines added and 10 removed in imd_cand, imd_regs and the top). It was
synthesized and laid out by the base's own scripts (``make REVISION=dual
gds``, 8 threads, about 5 minutes) into build/dual/, in the base's outline,
with pins and macros placed by the same scripts from the same port lists.
Its sign-off configuration includes the same locked limits and holds pins,
pin order and outline by ``[frozen]`` against the routed base of r06. The
whole sign-off ran with ``--record`` on commit d9d177b (30 min, 12 cores).

::

    PASS  frozen       3 of 3 items passed
    PASS  rtl          7 of 7      PASS  equiv        6 of 6
    PASS  slack       42 of 42     PASS  clocks      16 of 16
    PASS  power        4 of 4      PASS  ir           2 of 2
    PASS  drc          3 of 3      PASS  mutants      2 of 2
    PASS  coverage     3 of 3      PASS  rebuilt      (views/dual)
    SIGNOFF PASS mataura_imd_dual: 30 passed; not applicable: antenna,
    levels, faults, record

The bench runs twelve runs: the dual workload, stalls, pictures that switch
the mode on and off, core and AHB resets inside dual pictures, the clipping
limits and window edges, two mixed seeds, the register run with revision 2,
and three base runs on revision 2. The dual workload gives 512 cycles a CU.
Coverage is 99.7% of lines and 98.1% of branches, and mutants 26 of 30 and
18 of 20, with the same six survivors as the base (run r06 and the
testbench's notes in the design review).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r06)
     - dual (r07)
   * - synthesized cells, registers
     - 72,059, 16,334
     - 69,814, 16,381
   * - placed cells, cell area (um2)
     - 82,978, 13,147
     - 81,492, 13,118
   * - utilization, plan's / sign-off's
     - 43.4% / 52.9%
     - 43.3% / 52.8%
   * - setup slack func SS / TT / FF (ps)
     - +24.3 / +162.4 / +224.5
     - +27.4 / +169.6 / +231.4
   * - hold slack func SS / TT / FF (ps)
     - +27.8 / +16.2 / +7.4
     - +27.7 / +17.3 / +9.0
   * - shift setup SS, hold FF (ps)
     - +361.0, +7.4
     - +390.8, +9.0
   * - clock latency, skew, port skew (ps)
     - 324.5, 24.3, 7.9
     - 320.1, 22.1, 9.9
   * - clock slew at TT (ps, limit 60)
     - 32.6
     - 27.4
   * - power on the workload, TT (mW)
     - not measured in r06
     - 98.8 (macros 70.0, clock 5.6, leakage 1.4)
   * - static IR drop
     - not measured in r06
     - 1.76% (limit 3%)
   * - SLVT share of cells
     - 7.5%
     - 6.4%
   * - wire length (um), DRC
     - 496,701, 0
     - 494,148, 0

The patch adds 47 registers: 36 in u_regs that the base's synthesis dropped
as unread (the held and pending d_fwd2 and ENABLE[8], and the per-tag
copies), and 11 in u_cand (its d_fwd2, the dual flag and the record's
bit [7]). The whole design came out 2,245 cells smaller, in every unit
alike, including the interpolators that the patch does not touch. Synthesis
relaxes a whole clock by how far its worst path misses, and that path (from
mvin_valid into u_vec) came out 28 ps shorter in the dual revision's
estimate, so the cell count moves by about 3% for reasons outside the
patch. The specification's "about 8% more logic" is therefore not reached,
and utilization stays at 43.3% instead of about 48%: the function as
specified reuses the symmetric path and needs no more, and logic is not
added to reach a size.

The symmetric loop keeps its 4 spare cycles. The factor is chosen at CU
start on the input of ``factor_sym``, whose worst path is +32.8 ps at SS,
and the unit bench measures 3 cycles from sym_done to the next step's
answer in dual and symmetric CUs alike.

The [frozen] check found the die, core, every pin's shape and the pin order
equal to the base's. The abstracts of the two revisions were also compared
by ``make check-lef-pair``: same outline and 485 pins on the same edge,
layer and place.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 46

   * - Slack (ps)
     - Start, end
     - Units
     - What limits it, and what to try next
   * - +27.4, +29.5, +31.3, +32.1 (setup)
     - u_cand.next_me_fwd, next_mvp_fwd, next_me_bwd to next_bits_fy,
       next_bits_fx, next_bits_by
     - u_cand
     - The bit estimate of the next record's vectors: a 17-bit difference
       and the Exp-Golomb length, as a chain of FAx1 and MAJ cells (13 to
       15 stages, 25 to 40 ps each). The capture flops are clocked 52 ps
       before the launch flops. Next: balance the two clock branches, or compute the length from the
       difference's leading bit in a prefix form rather than a ripple.
   * - +30.6 (setup)
     - u_cand.param_step to factor_direct_fwd[21]
     - u_cand
     - The per-CU scaling factor, a distance through the reciprocal table
       into the factor multiplier, once a CU and outside the loop. Next: as
       above for the clock branches.
   * - +9.0, +9.1, +9.1, +9.2, +9.4 (hold)
     - u_cost.g_desc[2] to g_desc[1] (SI), u_seq.fill_data[64] to
       u_fetch_bwd.u_bank1 wd_in[0], u_interp_bwd window_rows to
       buffer_rows (SI), u_decide part_choice to u_queue (SI)
     - u_cost, u_seq to u_fetch_bwd, u_interp_bwd, u_decide
     - Scan shift paths with no logic between flops on different clock
       gates, and one SRAM data input, whose pins sit on the macro's left
       edge. Each is held by the flow's hold margin with a few ps to spare.
       Next: a larger hold margin, or chains stitched within one gated
       branch.
