r10: spares in the base, and trial mappings of the drop onto them
=================================================================

Release 1.1's base was laid out with spares several times, and after each
layout the drop was mapped onto them and routed as a metal-only change
(``make REVISION=dual_metal layout``). The figures below are the flow's own
slow-corner setup and fast-corner hold after extraction, and two whole
sign-off runs of the metal-only revision (on commits 332061b and 62133cb). Each miss was traced to its cause and fixed in the mapping
or in the base before the next trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Metal-only setup, SS (ps)
     - Cause of the worst path
   * - 1
     - the RTL's select (dual and step 3 by a NOR3 and AND2), dual on a
       control-cluster flop
     - -152.3
     - dual's flop 40 um away, 156 ps output slew, three gates ahead of the
       operand mux
   * - 2
     - select from dual and param_step[1] alone, dual and dist_fwd2 on
       fast-group flops, dual's other readers behind a buffer
     - +6.2 (factor paths +56.8)
     - cur_tag's output (a base path), loaded by the new operand registers
   * - 3
     - new registers store their complement, so that the net named after a
       register carries its value (see below)
     - -23.0
     - an inverter on dual ahead of the select
   * - 4
     - the inverter moved to param_step[1], select by AND2 and NAND2
     - -23.9
     - param_step[1] launched 76 ps after the factor registers' clock
   * - 5
     - base: repair keeps a 50 ps reserve on the factor registers
     - -9.3 (factor paths clear)
     - cur_tag's output again, 4 fF more from the copied tag selects
   * - 6
     - base: repair keeps a 15 ps margin everywhere; mapping: buffers for far
       readers sit beside the base driver
     - see r11 and r13
     -

The first whole sign-off of the metal-only revision (332061b) passed 21 checks,
among them slack, frozen (base_layers, pins, pin order, outline), DRC, LVS,
bench and coverage, and failed seven:

::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight ... hrdata[24]
    FAIL  crossings    6 crossings with no [[crossing]] entry: u_regs.phase_select[0] (hclk) to spare_g53_sdfhx1_1 (clk) ...
    FAIL  electrical   fail slew/func/SS: 8 pins over; worst spare_c41_oa332x1_2/A1 0.3967 ns (at most 0.32)
    FAIL  equiv        11 of 134 outputs differ from the synthesised netlist: hrdata[2], hrdata[6], ...
    FAIL  rtl          69 of 16431 registers' next states differ from the RTL: u_cand.factor_sym[0], ...
    FAIL  gatesim      (and power, ir) register read at 000: expected 02494d44, got 00494d44

A second whole run, on 62133cb, failed electrical alone: five pins over the
slew limit (worst 0.3225 ns against 0.32) on the net of u_regs.held_dist[23],
a spare flop whose readers lay in three clusters. New registers with far
readers now drive them through a buffer too (584b8f9), and r11 passed.

Three causes lay behind the first run's failures. The ID's revision byte moved by reconnecting the
ports' nets, so the net named hrdata[24] ended on the port hrdata[25], and a
netlist read from the DEF joins a port to the net of its name. The base's
synthesis also drives the ID's other set bits (2, 6, 8, 10, 11, 14, 16, 19
and 22) from the same net. Each changed port now keeps its output buffer,
and only the buffer's input moves (to the ID decode for hrdata[25], and to
the tie-low net that hrdata[25]'s buffer read for hrdata[24]). Second, the
sign-off pairs a register by the name of its output net and takes that net as
the register's value, while a spare flop has only an inverted output. Every
new register's spare therefore stores the complement, with an inverter on D
(or the cone's own, where it ends in one), and readers that want the
complement take a shared inverter. Third, base nets that reach change cells
far from their driver now drive them through a spare buffer.

The derivation simulates the whole change against the dual netlist before
anything is mapped, and stops if any of the 17,404 registers, clock gate
enables, SRAM inputs and outputs disagrees. It found the port and polarity
faults above once they were in its model, and ``make eco-patch-bad`` (the
select taken from step bit 0) fails it on the 22 bits of
u_cand.factor_direct_bwd.
