r29: release 1.6, CI in lanes, the base pinned, and the first metal-only mapping onto ``narrow``
=================================================================================================

Runs on commits b757232 to 1557501 on one machine (15 cores), in the
working tree unless a clean clone is named. Layouts at 7 threads, sign-off
runs at 8 or 10 cores, one sign-off at a time.

CI in lanes, on an idle machine
-------------------------------

``bash .ci/run`` on b757232 in a fresh clone, with an empty HOME and
nothing else running: 30 steps passed, none failed, 872 s in ``make ci``
(875 s in all with the package step). Five lanes ran side by side at 3
threads each, after one serial step that patches the shared sources:

.. code-block:: text

    ok    sources (2 s)
    ok    model-test                      10 s
    ok    function                       432 s
    ok    function-dual                  412 s
    ok    dual-unit                        8 s
    ok    dual-unit-bad                    8 s
          lane rtl        870 s
    ok    place                           42 s
    ok    equivalence                     40 s
    ok    early                          221 s
          lane base       320 s   (13 steps)
    ok    place-fast                      45 s
    ok    early-fast                     227 s
          lane fast       276 s   (4 steps)
    ok    place-contrib                   40 s
    ok    early-contrib                  237 s
          lane contrib    282 s   (4 steps)
    ok    place-narrow                    44 s
    ok    early-narrow                   242 s
          lane narrow     291 s   (4 steps)
    30 passed, 0 failed, 0 not run, 872 s

The RTL lane was the whole run's length, its two function runs back to
back, so e0cc472 splits it into two lanes (the base RTL's and the dual
RTL's) and pins 15 threads over six lanes. That form is measured in r30.

The base pinned to the masks that were made
-------------------------------------------

``narrow`` and ``dual_narrow`` were built to GDS from a worktree at the
release commit ac74990 (7 threads each, side by side). Their hand-off views
came out equal to views/narrow and views/dual_narrow, all 16 files, so these
are r27's layouts. The digests of their synthesized netlists and routed
DEF, GDS and netlists went into runs/released.sha256 as run r27.

``make rebuild-released`` on e0cc472 in a clean clone (7 threads, beside
the trial runs below), exit 0, 1,843 s:

.. code-block:: text

    RELEASED r08 base PASS: 4 of 4 files equal
    RELEASED r07 dual PASS: 4 of 4 files equal
    RELEASED r12 base PASS: 4 of 4 files equal
    RELEASED r13 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 base PASS: 4 of 4 files equal
    RELEASED r17 dual_metal PASS: 4 of 4 files equal
    RELEASED r17 dual PASS: 4 of 4 files equal
    RELEASED r20 fast PASS: 4 of 4 files equal
    RELEASED r20 dual_fast PASS: 4 of 4 files equal
    RELEASED r24 contrib PASS: 4 of 4 files equal
    RELEASED r24 dual_contrib PASS: 4 of 4 files equal
    RELEASED r27 narrow PASS: 4 of 4 files equal
    RELEASED r27 dual_narrow PASS: 4 of 4 files equal

So the metal-only rules' table (3bee470) leaves r13's and r17's
``dual_metal`` bit for bit, and ``narrow`` as built at HEAD is r27's.
``make REVISION=dual_narrow_metal layout`` runs ``metal-base`` before the
mapping, and its log shows the table's choice and the comparison:

.. code-block:: text

    metal-only dual_narrow_metal: base narrow in build/narrow, dual dual_narrow, memory set 'narrow', limits signoff/mataura_imd_narrow.limits.toml
    RELEASED r27 narrow PASS: 4 of 4 files equal

``make metal-base-bad REVISION=dual_narrow_metal`` spoils the routed DEF's
digest in a copy of the list, and the rules refuse the base:
``FAIL the base narrow is not release run r27's layout: no change is mapped
onto it``.

What the base leaves for the change
-----------------------------------

``make tap-table REVISION=dual_narrow_metal TAP_OF=base``: the change's 89
taps on ``narrow``'s routed database (66 drivers that it reads, 23 loads
that it moves; two more moved loads, u_cand._10914_/A2 and A3 behind the
split of dist_bwd[3], were taken out by repair, and the split register's
row times them), the 66 factor registers' inputs and launched paths, and the
select's 10 start points, at SS (setup) and FF (hold), each corner in a
session of its own on the flow's extraction. Distances are Manhattan to the
nearest cluster of each kind; HB counts the free hold cells within 36 um.

.. code-block:: text

    class         instance/pin                            setup SS  hold FF  clk SS  clk FF   fast   ctrl   hclk    gen  HB
    select_start  u_cand.param_step[1]$_DFFE_PP_/CLK          27.9     14.2   402.2   205.3    4.5   23.7    8.0   16.0  10
    select_start  u_cand.dist_bwd[3]$_DFF_P_/CLK              58.4     25.6   402.1   205.2    3.8   25.1    8.7   15.3  10
    select_start  u_cand.dist_bwd[7]$_DFF_P_/CLK             129.7     25.4   401.8   205.3    6.7   30.5    7.7   16.3   9
    select_start  u_cand.cur_tag$_DFFE_PP_/CLK               205.5     29.2   389.9   198.5   35.5    7.5    5.1   14.0  10
    factor_in     u_cand.factor_direct_fwd[21]$_DFFE_PP_/D    48.4     36.4       -       -   16.8    7.5   22.6    8.1   9

    worst by class (setup at SS, hold at FF, ps)
      factor_in      66 pins  setup    48.4 at u_cand.factor_direct_fwd[21]$_DFFE_PP_/D  hold   35.8 at u_cand.factor_direct_bwd[21]$_DFFE_PP_/D
      factor_out     66 pins  setup   566.0 at u_cand.factor_sym[10]$_DFFE_PP_/CLK  hold   17.9 at u_cand.factor_direct_fwd[20]$_DFFE_PP_/CLK
      select_start   10 pins  setup    27.9 at u_cand.param_step[1]$_DFFE_PP_/CLK  hold   14.2 at u_cand.param_step[1]$_DFFE_PP_/CLK
      tap_driver     66 pins  setup    27.9 at u_cand.param_step[1]$_DFFE_PP_/QN  hold   14.2 at u_cand.param_step[1]$_DFFE_PP_/QN
      tap_load       23 pins  setup    69.2 at u_cand._10140_/A  hold   28.4 at u_cost.g_desc[1].entry[89]$_DFF_P_/D

The worst start point is param_step[1], as planned, 27.9 ps through its
worst path; the factor registers' inputs, which the select's operand feeds
through the multiplier, have 48.4 ps without the reserve that release
1.1's base kept. The u_regs taps (reset, request synchronizer, parameter
decode) have 210 ps or more. Every select start point lies within 8.2 um
of the fast group, which has no hold cell; 8 to 12 hold cells are within
reach in the other clusters around it.

The first mapping, and a fault in the derivation
------------------------------------------------

Release 1.2's rule (no reach buffer ahead of the fast group's gates),
flow/eco_metal.tcl, then one whole sign-off of the result. The ECO stage
first stopped on a missing bracket in the input-port source (``eco_port_net``),
a branch that release 1.2's change never reached (hwdata[0] and hresetn are
read straight from their ports here); with that fixed it routed 372 nets,
0 DRC, 0 antenna. The sign-off (1,124 s):

.. code-block:: text

    FAIL  gatesim      16 of 24 items passed
            fail final/test=workload,case=dual_workload: ... decision mismatch at CU 0 beat 0 ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 2 of 16437 registers' next states differ from the RTL: u_regs.param_dist_fwd2[2], u_regs.param_enable[8]
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 16437 registers' next states differ from the synthesised netlist: spare_c40_sdfhx1_0, spare_f54_sdfhx1_10
    figures: ... setup_slack_ns=0.019313 hold_slack_ns=0.009969 ...
    SIGNOFF FAIL mataura_imd_dual_narrow_metal (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, rebuilt, goals, record

Cause: both registers' next-state logic reads base net _2914_, driven by
inverter _3978_. In the synthesized netlist that net is the complement of
an AO21; in the routed base the inverter's input had become that AO21's
complement (repair restructured the logic ahead of it and kept the cell's
name), so the net carries the AO21 itself. The derivation chose base nets
by their function in the synthesized netlist. A simulation of ``narrow``'s
routed netlist from the same random sources found 84 such inverters and 11
unconnected outputs among the drivers that the layout still has. The
derivation now reuses a net only where its driver computes the same
function in the routed netlist (fa1a7f0); 95 drivers are left out, and the
cone above is copied onto spares (an OA21, mapped onto an OA332). With the
same filter, release 1.2's and release 1.1's patches come out byte for
byte as before.

The mapping
-----------

``make REVISION=dual_narrow_metal layout`` on fa1a7f0: 47 registers, 173
gates, 25 moved pins, 2 ports; 265 spares taken, 373 nets routed, 0 DRC, 0
antenna. Spares by cluster kind and master (used of present):

.. code-block:: text

    fast      46 of 75 in its 1 cluster:  SDFHx1 13/20, AO22x1 8/20, INVx1 17/24, INVx2 2/2, AND2x2 2/3, NAND2x1 1/3, BUFx4 3/3
    control  127 of 420 in 8 of 10:       SDFHx1 19/60, AO32x1 18/50, OA332x1 16/30, AO332x1 4/20, BUFx2 13/20, BUFx4 8/10,
                                          INVx1 30/80, INVx2 4/10, AND2-5 8/40, AO21x1 1/10, AO22x1 1/20, OAI22x1 4/10, OR2x2 1/10
    hclk      24 of 48 in 4 of 4:         SDFHx1 9/24, AO32x1 4/8, BUFx2 4/4, INVx1 7/8
    general   68 of 714 in 16 of 42:      SDFHx1 6/84, BUFx2 11/42, BUFx4 11/42, INVx1 19/126, INVx2 7/42, AO32x1 5/42,
                                          AND2x2 3/42, OAI22x1 4/42, AO22x1 1/42, NOR2x1 1/42
    265 of 1,257 used; no hold cell (HB1xp67) used, 82 left

The fast group's BUFx4 and INVx2 are all taken; the fabric-clock clusters
have no BUFx2 left.

``make tap-table REVISION=dual_narrow_metal`` on the mapped layout adds the
47 new registers' inputs:

.. code-block:: text

    worst by class (setup at SS, hold at FF, ps)
      factor_in      66 pins  setup    10.9 at u_cand.factor_direct_fwd[21]$_DFFE_PP_/D  hold   35.9 at u_cand.factor_direct_bwd[21]$_DFFE_PP_/D
      factor_out     66 pins  setup   561.2 at u_cand.factor_sym[10]$_DFFE_PP_/CLK  hold   17.6 at u_cand.factor_direct_fwd[20]$_DFFE_PP_/CLK
      new_u_cand     11 pins  setup   243.6 at spare_c40_sdfhx1_3/D  hold   54.7 at spare_f54_sdfhx1_7/D
      new_u_regs     36 pins  setup   155.9 at spare_g27_sdfhx1_0/D  hold   38.9 at spare_c44_sdfhx1_0/D
      select_start   10 pins  setup    10.9 at u_cand.param_step[1]$_DFFE_PP_/CLK  hold   15.2 at u_cand.dist_bwd[2]$_DFF_P_/CLK
      tap_driver     67 pins  setup    10.9 at u_cand.param_step[1]$_DFFE_PP_/QN  hold   15.2 at u_cand.dist_bwd[2]$_DFF_P_/QN
      tap_load       23 pins  setup    10.9 at u_cand._10902_/B  hold   49.4 at u_cost.g_desc[1].entry[89]$_DFF_P_/D

Before and after, at SS on the flow's extraction: param_step[1] 27.9 to
10.9 ps (the step inverter, the AND2/NAND2 select and the AO22 ahead of the
multiplier), the factor inputs 48.4 to 10.9 ps, dist_bwd[3] 58.4 to 35.4
ps, cur_tag 205.5 to 172.4 ps. Hold at FF stays at 15.2 ps or more on
every tap. The u_regs class that r16 measured at -13.0 ps in release 1.2
has 155.9 ps here.

Whole sign-off of the mapping (1,206 s): 29 passed, failed only ``rebuilt``
(no kept views yet) and ``record`` (no row yet):

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 167 of 50241 compare points rest on 20000 random cycles (u_cand.factor_direct_bwd[10], u_cand.factor_direct_bwd[11], u_cand.factor_direct_bwd[12] and 164 more)
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=121.8 ... setup_slack_ns=0.018854 hold_slack_ns=0.009946 ... cell_power_mw=26.961
    SIGNOFF FAIL mataura_imd_dual_narrow_metal (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The sign-off's rtl check decides 167 compare points, the factor registers
among them, on 20,000 random cycles and not by proof; that is its note, not
a proof. Its equiv check, against the netlist that the mapping writes,
passes with no such note.

No closure attempt was needed: the mapping met setup at SS (+18.9 ps), hold
at FF (+9.9 ps) and every other check. So no early copy of param_step[1]
was made and no clock pin was moved (design review R39), and the hold cells
were not needed.

The cells' power on the dual workload at TT is 26.961 mW against the
derivative's 30.02 mW, and against 27.093 mW of ``dual_narrow`` laid out
afresh (r27): the metal-only drop costs 0.13 mW less, as it keeps
``narrow``'s smaller tree and its recovered thresholds.

Own steps of the metal-only revision
------------------------------------

On the mapped layout (4 threads): ``metal-base``, ``metal-base-bad``,
``eco-patch-bad``, ``scan-sim``, ``scan-census`` (16,520 scan flops, all
on the 16 chains, the drop's 47 among them), ``sim-xcheck`` (dual RTL,
revision 2), ``gds-diff`` (12 of 38 layers differ: M2 to M7 and V1 to V6;
201,796 placed instances equal, none gone or new), ``gds-diff-bad``,
``check-views``, ``cell-kinds``, ``spare-census`` and ``clock-report``
passed. Clock at SS: skew 36.5 ps over 16,391 registers; the port registers
lie within 11.1 ps of the mean (limit 45.45 ps); hclk skew 3.3 ps.

The project's own equivalence of the routed netlist against the dual RTL
(``make equivalence-routed``, with ``narrow``'s and ``dual_narrow``'s
synthesis stages as hints) ended with no answer: 345 registers of the
netlist found no partner in the RTL (the unused spare flops, and the drop's
47 registers under the spares' names), and no relation between the
registers was found. A trial job by hand that named rst_n and hresetn as the
reset, held for two cycles, also ended with no answer, when its 1,800 s
budget ran out. The result stays listed as undecided, as for release 1.2's
metal-only revision (r18).

Hand-off views were built with ``make views`` and kept in
views/dual_narrow_metal (1557501); the abstract and both integration SDC
files equal ``narrow``'s.

Sign-off with the record
------------------------

``signoff run signoff/mataura_imd_dual_narrow_metal.toml --record`` on
1557501 (10 cores, 1,172 s), with the kept views:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=121.8 ... setup_slack_ns=0.018854 hold_slack_ns=0.009946 ... cell_power_mw=26.961
    SIGNOFF PASS mataura_imd_dual_narrow_metal: 30 passed; not applicable: antenna, levels, faults, record

Its report gives the IR drop as 1.75% (12.3 mV), the clock skew as 33.1 ps
and the port registers' spread as 12.8 ps, leakage 2.37 mW, and 519,366 um
of signal wire (``narrow``: 510,266). The 16 figures are the revision's
row in runs/signoff.csv.
