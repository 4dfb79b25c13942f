r06: base laid out again with the SATD lanes paired by name
===========================================================

The rtl check of r04 could not pair the two SATD lanes' registers by name, so
r05 listed the lanes under ``[[retimed]]``. Synthesis keeps every register as
written (its register record gives 0 registers split or renamed in the lanes,
only 171 removed as unread elsewhere). The cause lay in how the two readers
name the bits of a two-dimensional unpacked array. For
``logic low_carry [4][4]`` synthesis names element (i, j) ``low_carry[i][j]``,
while the sign-off's RTL reader packs each row into a word with element 0 at
the top, so its ``low_carry[i][j]`` is element (i, 3 - j). Those are the 32
registers that paired by name and differed in next state (16 a lane). The
wider arrays (``upper_sum``, ``upper_carry`` and the column transform's
``low`` and ``high``) came out as flat words on one side and as elements on
the other, which left 218 without a partner.

The stored arrays of the lane were declared packed (commit 89eaad1), which
both readers number alike, and the ``[[retimed]]`` entry was removed. All
twelve testbench runs passed on the changed RTL. A synthesis of the lane
alone showed all 828 of its register names among the sign-off reader's
names. The base was synthesized and laid out again (``make gds``, 8 threads,
4 min 11 s) and the whole sign-off ran on it (37 min, 10 cores), on commit
bf6a59f.

::

    PASS  rtl          7 of 7 items passed, 2009 s
            note: not a full proof: 325 of 49954 compare points rest on 20000
            random cycles (u_cand.direct_bwd[0], u_cand.direct_bwd[10], ...)
    PASS  equiv        6 of 6      PASS  slack       42 of 42
    PASS  clocks      16 of 16     PASS  drc          3 of 3
    FAIL  design       fail bench/parameters: 1 overrides of the design's
                       parameters: tb/mataura_imd_tb.sv:71 mataura_imd #
    ERROR mutants, gatesim, power, ir: the bench does not build
    FAIL  record       1 recorded figures were not measured: power_mw

The rtl check now pairs the lanes by proof. The run's function checks failed
because the testbench was being changed while it ran: the first version of
the LANES parameter passed it to the design with an override, which the
design check refuses, and a half-edited copy did not build. The testbench
now passes LANES only when BENCH_SETS_LANES is defined (commit 2c3ea0c), and
the bench check passes. Power, IR drop and the gate-level runs were not
measured in this run.

The same tree also gave the lane counts for the plan's Sizes table
(``make synth-lanes``): 72,059 cells at LANES = 8, 73,892 at 7 and 73,959 at
6. LANES stays 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04/r05
     - r06
   * - synthesized cells
     - 72,523
     - 72,059
   * - placed cells, cell area (um2)
     - 84,886, 13,308
     - 82,978, 13,147
   * - utilization, sign-off's
     - 53.4%
     - 52.9%
   * - setup slack func SS / TT / FF (ps)
     - +17.9 / +186.4 / +244.0
     - +24.3 / +162.4 / +224.5
   * - hold slack func SS / TT / FF (ps)
     - +23.9 / +14.6 / +5.8
     - +27.8 / +16.2 / +7.4
   * - clock latency, skew, port skew (ps)
     - 342, 17.7, 8.2
     - 324.5, 24.3, 7.9
   * - wire length (um), DRC
     - not recorded, 0
     - 496,701, 0
   * - rtl compare points on random cycles
     - 158 (lanes retimed)
     - 325 (lanes proved)

Worst paths
-----------

The five worst setup endpoints at SS (func) and hold endpoints at FF, from
the sign-off's parasitics and constraints (``report_checks -to`` on each).

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 46

   * - Slack (ps)
     - Start, end
     - Units
     - What limits it, and what to try next
   * - +24.3, +24.8, +28.5 (setup)
     - mvin_valid, u_vec.stage_data[59], [60], [62]
     - port to u_vec
     - The 350 ps input budget leaves 460 ps. The record beat's load enable
       fans out to 64 data bits through a chain of 12 inverters from timing
       repair (about 230 ps), then the enable mux, then three hold buffers
       (about 100 ps) that the fast corner asked for. Next: a buffer tree of
       wider cells for the enable in place of the inverter chain, and hold
       repair on the short branch only.
   * - +28.5, +29.4 (setup)
     - u_interp_bwd.sample_codes[180] and [65] to horizontal_sum[178] and [108]
     - u_interp_bwd
     - A carry-save tree of FAx1 cells (30 to 70 ps each) in the horizontal
       filter. The launch flop sits behind the sample clock gate and is
       clocked 61 ps after the capture flop. Next: balance the gated
       branch against the free one, or give the tree's last adders faster
       cells.
   * - +7.4, +7.8, +7.8, +7.8, +8.1 (hold)
     - u_decide.u_queue.g_pair[0] to g_pair[1] (first and second words), SI pins
     - u_decide
     - Scan shift paths with no logic, QN straight to SI. The two queue
       entries have their own clock gates, and the capture branch arrives
       27 ps later. Next: stitch each chain within one gated branch, or a
       larger hold margin in the flow.

Not run: the whole ``make signoff`` as one command, which needs the dual
revision too (run r08).
