r15: where release 1.1's power and buffers go
=============================================

The census of release 1.2 (plan, section "Release 1.2: power and area
recovery"), taken before any fix on the three signed-off layouts of release
1.1: the base of r12, the metal-only revision of r13 and the relaid dual
revision of r07 (as signed off in r14). ``make power-census`` (commit
88e731f) reads each layout, its synthesized netlist and its sign-off run's
per-instance power and workload activity, and times the hold-buffered paths
again at FF on the sign-off's own parasitics. Each run took about 1.5
minutes on 4 threads; ``make power-census-bad`` fails on a power table with
the hold buffers' rows left out and on a missing activity file.

Macros and cells
----------------

The sign-off's ``macro_power_mw`` (70.1 mW in all three) has two parts: the
SRAM views' own power from their Liberty files on the workload (34.1 mW,
32.6 of it internal) and the limits' assumed power per macro (4 mW for each
of the eight window banks, 2 mW each for the source buffer and the vector
store: 36.0 mW), which the sign-off adds on top. The cells' part is
``power_mw - macro_power_mw``; the census splits it to the microwatt.

.. list-table:: Cells' power on the workload at TT (mW)
   :header-rows: 1

   * - Group
     - Base (r12)
     - Metal-only (r13)
     - Relaid dual (r07)
   * - registers (whole internal power, clock pin and data)
     - 13.736
     - 12.549
     - 12.536
   * - clock tree (tree, trunk, SRAM clock buffers, 66 gates)
     - 6.763
     - 6.356
     - 5.595
   * - combinational logic
     - 8.829
     - 7.901
     - 7.509
   * - repair buffers (timing repair 2.670 in the base)
     - 2.769
     - 2.597
     - 2.740
   * - hold buffers
     - 0.509
     - 0.455
     - 0.333
   * - spares
     - 0.229
     - 0.229
     - none
   * - cells' part (leakage 0.095 / 0.096 / 0.068)
     - 32.835
     - 30.088
     - 28.713
   * - release 1.2 bound, 15% lower
     - 27.9 (specification)
     - 25.57
     - 24.40

By unit, the base's cells spend 10.1 mW in u_interp_fwd, 8.7 in u_interp_bwd,
7.0 in u_cost, 2.2 in u_seq and 1.6 in u_cand; top-level buffers count to the
unit that they drive.

Clock gating
------------

13,842 of the base's 16,516 flops sit behind the 66 clock gates; u_seq, u_src,
u_vec and u_regs have none. Behind a gate enabled in under 2% of cycles a flop
keeps 1.3% of a free-running flop's power. The free-running flops whose output
toggles in under 1% of the workload's cycles are 1,616 (2.00 mW), and 2,191
(2.76 mW) under 10%; the largest are u_seq.buffer_data (256 flops, 0.337 mW),
u_interp_bwd/fwd.column_phase (105 each), u_vec.stage_data and
u_src.stage_data (64 each), and the candidate generator's and decider's
motion-vector registers (32 each).

Hold buffers
------------

::

    Protected pin   Mode  Hold buffers  Chains  Endpoints  Power mW
    SRAM input      func           330     224        223     0.052
    scan in        shift         5,824   4,647      4,802     0.340
    register D      func         1,502   1,139      1,133     0.117
    all                          7,656   6,010      6,158     0.509

    Level  free / free  one gate  gated / free  free / gated      two gates  input port            All
    3          18 (22)     0 (0)      67 (118)       27 (36)  2,578 (3,455)     13 (54)  2,703 (3,685)
    4          39 (46)     0 (0)     227 (239)     100 (102)  2,047 (2,073)   289 (652)  2,702 (3,112)
    all      307 (423)     0 (0)     391 (454)     133 (144)  5,023 (5,927)   304 (708)  6,158 (7,656)

Scan inputs are timed for hold in the functional mode too: the flop's view
has an SI hold arc without a condition, so scan_en held at 0 leaves all
16,514 SI checks in place, and the shift mode's slack differs by at most
1.9 ps. The scan hops were stitched by place before the tree was built, so a
hop joined flops on different branches: 5,927 of the 7,656 buffers protect
paths whose launch and capture sit behind two different gates, and the
mean scan-in path needed 8.8 ps, mostly skew (19.5 ps mean) against 38.6 ps
of data delay. Terms of the buffered paths (sums, mean in brackets, ps):

::

    Protected pin  Endpoints  Library hold  Uncertainty  Margin        Skew          Unbuffered data
    SRAM input           223  11,150 (50.0) 1,781 (8.0)  2,230 (10.0)    828 (3.7)   13,074 (58.6)
    scan in            4,802  39,344 (8.2)  38,413 (8.0) 48,020 (10.0) 93,615 (19.5) 185,436 (38.6)
    register D         1,133   6,750 (6.0)   9,060 (8.0) 11,330 (10.0) 30,009 (26.5)  55,837 (49.3)

The SRAMs' 50 ps hold binds only 223 of their 743 timed inputs, whose data
paths already take 58.6 ps on average; each would need its clock at most
36.1 ps earlier (median 16.3 ps). The review's estimate of 2,200 to 3,000
buffers on SRAM inputs (design review R23) does not hold: there are 330.
The relaid dual revision has 5,627 hold buffers (4,413 on scan inputs), the
metal-only revision the base's 7,656.

Repair buffers
--------------

4,524 timing-repair buffers (2.670 mW), 107 design-repair and 462 port
buffers. No repair buffer sits on a path within the 15 ps margin that every
path keeps for a metal-only change: the worst slack through one is 40.8 ps,
and 3,151 sit on paths with 100 ps or more, buffering loads.

Expected saving, stated before the fixes
----------------------------------------

::

    Class                                                       Cells  Now mW  Fix                               Expected mW
    1. free-running flops under 1%, registers of 8+ quiet flops 1,340   2.495  enable gating in RTL                    2.463
    2. free-running flops at 1% to 10%, same registers            486   0.912  enable gating in RTL                    0.876
    5. hold buffers on scan in                                  5,671   0.331  chain order within a tree branch        0.331
    6. hold buffers on register D                                 688   0.050  gated and free branches balanced        0.050
    7. hold buffers on SRAM inputs                                326   0.052  SRAM clocked early                      0.052
    10. timing repair buffers                                   4,524   2.670  downsizing on slack                   (bound)
    11. clock tree                                              1,160   6.763  tree power                            (bound)
    The expected savings add up to 3.849 mW (11.7% of the cells' part); a 15% cut is 4.925 mW.

So the halving of the hold buffers is a matter of area and count (1.6% of the
cells' power), and the classes that the census can price fall about 1.1 mW
short of the 15% cut in the base (3.74 of 4.31 mW in the relaid dual, 3.79
of 4.51 in the metal-only revision); the rest must come from the tree's own
power and from sizing, which the census bounds but cannot price.
