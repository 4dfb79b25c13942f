r03: first routed base and whole sign-off run
=============================================

The base was taken from RTL to GDS with ``make layout`` (commit 28cbf2f, with
the layout stages that were committed next as af6bc7b and 70b941f; 6 threads,
4 min 23 s) and the whole sign-off command was run on it (36 min,
10 cores). The verdict was SIGNOFF FAIL: 20 checks passed and 9 failed.

Cause and fix
-------------

Eight of the failures had one cause. The clock-tree stage named each trunk
repeater and its output net alike (``clk_trunk_1``), which the netlist reader
of sign-off rejects::

    ERROR rtl  ... final.v:95894: ERROR: Cannot add cell `\clk_trunk_1' because
    a signal with the same name was already created at final.v:2896.7-2896.18!

So gatesim (final netlist), equiv, rtl, structure, crossings, power and ir
could not run, and parasitics found the two trunk nets unannotated. The
repeaters are now named ``clk_trunk_buffer_N`` (commit 70b941f). The ninth,
record, failed because runs/signoff.csv does not exist yet: a passing whole
run with ``--record`` writes it.

Earlier, a slack and electrical run on the same flow failed shift-mode output
timing by 108 ps on ``hwdata[0]`` to ``hreadyout``, a combinational path that
a 5 ns input and 5 ns output budget cannot hold within the 10 ns scan clock.
A write to CTRL now waits on an open handshake whatever its data (commit
cdce4d7), so hreadyout comes from flops only. This run has that fix.

What passed
-----------

::

    PASS  slack        42 of 42   setup func SS +45.5 ps, hold func FF +8.0 ps
    PASS  clocks       16 of 16   clock slew 33.5 ps (60), port skew 10.1 ps (45.5)
    PASS  electrical   13 of 13
    PASS  routing       5 of 5    0 opens, 0 shorts, 0 router violations
    PASS  drc           3 of 3    38,143 stock markers in 14 rules, none other
    PASS  lvs           7 of 7
    PASS  coverage      3 of 3    lines 99.7%, branches 98.1%
    PASS  mutants       2 of 2    26 of 30, 18 of 20
    PASS  bench        16 of 16   bench_cycles_per_cu 512

sdc, constrained, exceptions, corners, grid, macros, placement, size,
design, goals and lock passed too. gatesim passed on the synthesized netlist
and could not build the final one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 389.0 x 98.3 um
   * - placed cells (no fill, decap or taps)
     - 85,077
   * - cell area
     - 13,336 um2
   * - sign-off's utilisation (cells, taps and macros over the core)
     - 52.2%
   * - wire length
     - 496,928 um
   * - setup slack, func, SS / TT / FF
     - +45.5 / +180.6 / +239.6 ps
   * - hold slack, func, SS / TT / FF
     - +30.6 / +18.8 / +8.0 ps

Not run to a result: power and IR drop (both need the final netlist).
