r19: the 1.25 GHz grade's first layout
======================================

Release 1.2's base and relaid dual revision, RTL and flow unchanged, laid
out at 800 ps as the grade's two revisions, ``fast`` and ``dual_fast``
(``make layout REVISION=fast`` and ``REVISION=dual_fast``, 7 threads each,
side by side, about five minutes each from synthesis to GDS). The flow is
commit c07611b's: the grade's SDC (constraints/func_fast.sdc), the base's
spare plan, the factor registers' reserve at 0 and release 1.2's flow
otherwise, with scan, clock gates, OCV and uncertainty in. The layouts
were made from the working tree before that commit; the commit's flow makes
the same files (the tree stage was made again from it, with its database
before repair added, and gave the same database, so nothing after it was
made again).

Synthesis at 800 ps
-------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells (flops)
     - Cell area (um2)
     - SLVT / LVT
     - Synthesis estimate of the layout
   * - fast
     - 74,813 (16,334)
     - 11,252.3
     - 4.0% / 25.1%
     - clock missed by 77 ps, latest path the reset synchronizer to dec_data
   * - dual_fast
     - 72,903 (16,381)
     - 11,177.2
     - 3.6% / 26.7%
     - missed by 65 ps, the same path
   * - release 1.2 base at 909 ps, for comparison
     - 71,635 (16,334)
     - 10,988.2
     - 2.0% / 19.5%
     - missed by 84 ps, the same path

The estimate's latest path is a port path that the layout's port budgets
count from the mean register arrival; at 909 ps it was missed by a similar
figure and the layout closed, so it was taken as no reason for a change.

Endpoints failing at SS, before any repair
------------------------------------------

The tree stage's database before its repair (``9_cts_unrepaired.odb``:
placement, scan order, trees and SRAM clocks done, parasitics estimated
from placement), by ``make endpoint-classes``. Depth is the number of cells
after the launching register (median/largest); the wire share counts only
the pin-to-pin wire delay, since the wires' load shows in the cells'
delay. Register groups are the capturing registers without bit indices.

Base (fast):

.. code-block:: text

   fast 9_cts_unrepaired: 894 endpoints, 894 failing, WNS -88.7 ps, TNS -16028.0 ps
   class                                          ends      WNS        TNS     depth  cells  wires  register groups
   clock-gate enable u_cost to u_decide             10    -88.7     -317.8   12/14      98%     2%  u_decide.g_part[].u_gate.u_cell (10)
   u_interp_bwd to u_interp_bwd                    372    -74.4    -7596.8   20/27      99%     1%  u_interp_bwd.vertical_sum[] (128), u_interp_bwd.horizontal_sum[] (94), u_interp_bwd.vertical_carry[] (73)
   u_interp_fwd to u_interp_fwd                    245    -72.8    -2978.4   20/27      99%     1%  u_interp_fwd.horizontal_sum[] (87), u_interp_fwd.vertical_sum[] (69), u_interp_fwd.pred_pixels[] (38)
   u_interp_bwd to u_cost                           26    -72.5     -942.1   18/21      96%     4%  u_cost.even_residual[] (14), u_cost.odd_residual[] (12)
   u_cand to u_cand                                108    -66.8    -1969.5   18/22      99%     1%  u_cand.hold_mv_bwd[] (15), u_cand.ind_rate[] (10), u_cand.u_scale_x.product_high[] (9)
   u_seq to u_cand                                  41    -65.6    -1125.7   24/26      97%     3%  u_cand.median_bwd_q[] (20), u_cand.stage1_diff_y[] (9), u_cand.stage1_diff_x[] (7)
   u_cost to u_cost                                 85    -37.7     -994.4   13/19      98%     2%  u_cost.u_even_lane.g_column[].low[] (28), u_cost.part_sum[][] (18), u_cost.u_odd_lane.g_column[].low[] (16)
   port input to u_vec                               2    -28.5      -48.0   11/11      99%     1%  u_vec.held_count[] (2)
   u_decide to u_decide                              4    -22.7      -48.2   20/21     100%     0%  u_decide.scan_overhead[] (4)
   port output from u_interp_fwd                     1     -6.9       -6.9    3/3       90%    10%  scan_out[] (1)

Dual (dual_fast):

.. code-block:: text

   dual_fast 9_cts_unrepaired: 994 endpoints, 994 failing, WNS -144.6 ps, TNS -23420.1 ps
   class                                          ends      WNS        TNS     depth  cells  wires  register groups
   u_cand to u_cand                                133   -144.6    -6053.6   16/26      99%     1%  u_cand.hold_mv_bwd[] (19), u_cand.direct_bwd[] (17), u_cand.direct_fwd[] (17)
   u_interp_bwd to u_interp_bwd                    340    -90.2    -7034.9   18/28      99%     1%  u_interp_bwd.vertical_sum[] (108), u_interp_bwd.horizontal_sum[] (89), u_interp_bwd.vertical_carry[] (64)
   u_decide to u_cand                               31    -73.6     -664.7   23/23      98%     2%  u_cand.median_bwd_q[] (15), u_cand.stage1_diff_y[] (9), u_cand.stage1_diff_x[] (7)
   u_interp_fwd to u_interp_fwd                    335    -66.8    -6565.8   19/26      99%     1%  u_interp_fwd.vertical_sum[] (127), u_interp_fwd.vertical_carry[] (83), u_interp_fwd.horizontal_sum[] (60)
   port input to u_vec                               2    -62.3     -104.9   12/13      97%     3%  u_vec.held_count[] (2)
   clock-gate enable u_cost to u_decide             10    -62.2     -213.2   12/14      99%     1%  u_decide.g_part[].u_gate.u_cell (10)
   u_cost to u_cost                                101    -60.2    -2070.8   12/20      99%     1%  u_cost.u_even_lane.g_column[].low[] (55), u_cost.u_even_lane.fold_sum[][] (15), u_cost.u_odd_lane.fold_sum[][] (8)
   u_interp_fwd to u_cost                           16    -54.9     -434.5   17/21      97%     3%  u_cost.odd_residual[] (9), u_cost.even_residual[] (7)
   u_fetch_bwd to u_interp_bwd                      16    -26.2     -197.5    7/8       93%     7%  u_interp_bwd.buffer_rows[] (9), u_interp_bwd.window_rows[] (7)
   u_decide to u_decide                              6    -20.8      -64.6   12/18     100%     0%  u_decide.total[] (4), u_decide.scan_overhead[] (2)
   port input to u_decide                            1     -5.9       -5.9    4/4       94%     6%  u_decide.u_queue.u_head_gate.u_cell (1)
   port input to u_seq                               1     -5.0       -5.0    4/4       98%     2%  u_seq.g_entry[].u_gate.u_cell (1)
   u_seq to u_cand                                   2     -3.7       -4.7   26/26      96%     4%  u_cand.median_bwd_q[] (2)

The classes that the issue names apart had no failing endpoint in the
base's table of every endpoint (``CLASS_SLACK=100000``): SRAM reads
+477.5 ps or more, SRAM inputs +199.0 ps or more, the clk/hclk crossings
+527.4 ps (hclk to clk) and +595.4 ps (clk to hclk) against their 0.8 ns
bound; of the port paths only two inputs into u_vec (held_count, -28.5 ps)
and one scan output (-6.9 ps) failed, the rest met with +8.4 ps (u_seq's
fill inputs) or more. The dual revision's table reads alike (SRAM reads
+457.6 ps or more, crossings +494.9 ps).

Planned fix of each class, and what it gave
-------------------------------------------

Every failing class is logic of 12 to 26 cells whose delay is 96 to 100%
cells', so the cheapest fix is the one the flow makes anyway: the tree
stage's setup repair (sizing, buffering and threshold choice, SLVT allowed
up to the specification's 35%), then the repair on global routes. The
expected gain was the worst class's miss, about 90 ps in the base and 145
ps in the dual revision, at a few points of SLVT. Placement guided by the
named paths and RTL stages were held back for whatever the repair left.

.. list-table::
   :header-rows: 1

   * - Class
     - Planned fix
     - Result after the flow's repair
   * - interpolators' sums and vertical carry (base -74.4, dual -90.2 ps)
     - the flow's repair; else a stage for the vertical carry (RTL, R26)
     - closed by the repair
   * - u_cand internal: scaling products, held vectors, direct factors
       (base -66.8, dual -144.6 ps)
     - the flow's repair; else a stage in the scaling (RTL, R26)
     - closed by the repair
   * - CU start into u_cand's medians (u_seq to u_cand in the base -65.6,
       u_decide to u_cand in the dual -73.6 ps)
     - the flow's repair; else placement guided by the path
     - closed by the repair
   * - cost unit lanes and residuals into u_cost (-37.7 to -72.5 ps)
     - the flow's repair
     - closed by the repair
   * - clock-gate enables of the decider's part gates (base -88.7, dual
       -62.2 ps)
     - the flow's repair
     - closed by the repair
   * - port inputs into u_vec (base -28.5, dual -62.3 ps), one scan output
     - the flow's repair (port buffers are placed at the pins)
     - closed by the repair
   * - u_decide internal, u_fetch_bwd into u_interp_bwd (-20.8 to -26.2 ps)
     - the flow's repair
     - closed by the repair

Flow timing by stage
--------------------

The flow's own timing (``report_corners``): setup at SS and hold at FF, in
ps, TNS in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - fast setup / TNS / hold
     - dual_fast setup / TNS / hold
   * - tree, before repair
     - -88.7 / -16,028 / -48.9
     - -144.6 / -23,420 / -46.2
   * - tree, after repair (15 ps margin aimed at)
     - +1.9 / 0 / +10.0
     - +0.1 / 0 / +10.0
   * - global route, before its repair
     - -11.4 / -70 / +3.7
     - +1.2 / 0 / +1.3
   * - global route, after its repair
     - +22.0 / 0 / +10.1
     - +17.5 / 0 / +10.7
   * - finish, before the threshold recovery
     - +22.9 / 0 / +9.6
     - +21.0 / 0 / +10.3
   * - finish, after it (extracted)
     - +20.0 / 0 / +9.5
     - +20.0 / 0 / +10.3

Global routing left no overflow in the base and one edge in the dual
revision (0.2% of the die above 100% of what detailed routing can fill),
which detailed routing cleared: 0 DRC violations and 0 antenna violations
in both. The threshold recovery took 9,955 SLVT cells to LVT in the base
(3,856 taken back) and 9,459 in the dual revision (4,424 taken back).

Sign-off of the first layout
----------------------------

``signoff run ... --only slack,electrical,power`` (build/signoff/f1-fast
and f1-dual_fast, 7 cores each):

.. list-table::
   :header-rows: 1

   * - Figure
     - fast
     - dual_fast
     - bound
   * - verdict of the three checks
     - slack 42/42, electrical 13/13, power 4/4 passed
     - the same
     -
   * - setup, func, SS / TT / FF (ps)
     - +17.7 / +111.4 / +153.9
     - +15.4 / +106.7 / +150.9
     - >= 0
   * - hold, func, SS / TT / FF (ps)
     - +25.4 / +15.6 / +9.3
     - +27.9 / +17.5 / +10.1
     - >= 0
   * - shift setup at SS, hold at FF (ps)
     - +292.7, +9.3
     - +264.5, +10.1
     - >= 0
   * - power on the workload, TT (mW), of it SRAMs
     - 114.47, 79.43
     - 110.97, 79.48
     - reported
   * - cells' power, power_mw - macro_power_mw (mW)
     - 35.04
     - 31.49
     - 37.3 (base), 32.6 (dual)
   * - leakage (mW)
     - 1.371
     - 1.367
     - reported
   * - SLVT share of cells (vt-share, routed)
     - 5.3% of 85,087
     - 5.9% of 83,084
     - 35%

Register inputs by setup slack
------------------------------

``make register-slack`` on the routed layouts (the flow's extraction, whose
worst slack is 2 ps above the sign-off's), for the hand-off note's metal-fix
headroom (design review R28). "gate fits" counts inputs with at least the 15
ps margin plus 70 ps, the cost of one inserted spare gate in the metal-only
trials.

.. code-block:: text

   Register data inputs by setup slack at SS (ps); margin 15 ps, an inserted gate 70 ps
   unit        inputs    worst       <15     15-30     30-85    85-150     >=150  gate fits
   u_cand        1534     19.7         0       121       236       105      1072      76.7%
   u_seq          749     20.2         0       106       211       131       301      57.7%
   u_regs         273     89.8         0         0         0        79       194     100.0%
   u_decide      1945     20.2         0         4       154       337      1450      91.9%

.. code-block:: text

   Register data inputs by setup slack at SS (ps); margin 15 ps, an inserted gate 70 ps
   unit        inputs    worst       <15     15-30     30-85    85-150     >=150  gate fits
   u_cand        1545     19.9         0       165       202       142      1036      76.2%
   u_seq          749     20.3         0       102       202        54       391      59.4%
   u_regs         318     81.9         0         0        15        67       236      95.3%
   u_decide      1945     21.4         0        14       155       318      1458      91.3%

Equivalence
-----------

``make equivalence-routed`` (the routed netlist against the revision's RTL,
scan held off, 4 threads): fast EQUIVALENT, 1,198 of 1,198 compare points,
32 s; dual_fast EQUIVALENT, 1,198 of 1,198, 29 s.

Shift constraints
-----------------

These layouts and checks read the 1.1 GHz grade's shift constraints, whose
crossings and rst_n wire are bounded by 909 ps. The grade's limits bound
them by 0.8 ns in every mode, and the early sign-off of the grade's placed
base (``make early-fast``) failed its sdc check on it (``limits/shift:
set_max_delay: 0.909 (at most 0.8)``). Commit 2d308ff adds
constraints/shift_fast.sdc with 800 ps; the layout reads only the functional
constraints, so the layouts stay as they are, and the shift figures above
are those of the looser bound (r20 has the grade's).

Verdict
-------

Release 1.2's flow and RTL close the grade at 800 ps with its own repair,
in both revisions, within the cells' power bounds and at about a sixth of
the SLVT share allowed. No placement guidance and no RTL stage was needed,
so none was made, and nothing was tried beyond this layout. Not run here:
the whole sign-off (r20); the hand-off views' checks ran with ``make
check-views`` and passed for both.
