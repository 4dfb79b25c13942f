r26: the 32-bit-bank derivative's first placement and first layout
==================================================================

Release 1.2's base with each window bank in two fakeram7_256x32
(eco/narrow_banks.patch), placed and laid out as ``narrow`` in release 1.0's
outline and pins with the plan's first floorplan (plan, section "Release 1.5:
the window banks in 32-bit macros") and release 1.2's flow otherwise, at
909 ps with scan, clock gates, OCV and uncertainty in, 8 threads. The flow is
commit 11cef6c's. Release 1.2's base is the layout that r17 signed off, in
build/; its placed figures were taken from its own 8_place.odb and
9_cts_unrepaired.odb with the same scripts.

Function on the narrow RTL
--------------------------

``make function-narrow`` (the sign-off's lock, design, bench, coverage and
mutants checks on the patched RTL with models/fakeram7_256x32.v):

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles_per_cu=512 bench_cycles=26083

Lines 99.7%, branches 95.4%, mutants 26 of 30 and 18 of 20 among the
control ones, as release 1.2's base (r17). The locked bench ran unchanged.

First placement, beside release 1.2's base
------------------------------------------

``make place REVISION=narrow``, ``make check-floorplan``, ``make
placement-figures``, ``make endpoint-classes CLASS_LAYOUT=.../8_place.odb
CLASS_SLACK=100000`` (ideal clocks, parasitics from placement, SS) and the
trial global route of flow/congestion.tcl (0.25 adjustment on every signal
layer).

.. list-table::
   :header-rows: 1

   * - Figure
     - narrow, first placement
     - release 1.2 base
   * - utilization, plan's definition (sign-off's count)
     - 41.8% (51.6%)
     - 41.8% (51.6%)
   * - peak cell density, 10 um bins of the free core
     - 63.5% at (201, 61) um, under the vector store
     - 61.5% at (41, 51) um, the forward interpolator
   * - nets between the forward group and the centre units: count, HPWL,
       mean
     - 180, 4,578 um, 25.4 um
     - 181, 4,117 um, 22.7 um
   * - the same for the backward group
     - 158, 3,961 um, 25.1 um
     - 144, 3,357 um, 23.3 um
   * - trial global route: usage, overflowed edges
     - 18.78%, 25 (21 on M6), all at the source buffer's and the vector
       store's pin faces (x 161.9 to 163.0, 209.2 to 212.0 and 224.6 to
       226.3 um); none in a bank's pin channel
     - 18.24%, 15, at the north pin row
   * - tightest routing area
     - 97% at (209.8, 82.1) um, the vector store's west pin face, so no
       channel's pin entry is above 97%
     - 97% at (209.8, 94.6) um, the north pins' entry
   * - worst setup slack at SS, ideal clocks (TNS)
     - -21.8 ps (-156.1 ps), 20 endpoints, inside u_interp_fwd (1% wire)
     - -4.5 ps (-4.5 ps), 1 endpoint, inside u_interp_bwd
   * - SRAM read cycle into u_fetch (forward / backward)
     - +564.0 / +562.4 ps
     - +584.3 / +586.8 ps
   * - aligner, u_fetch into u_interp (forward / backward), wire share
     - +164.0 / +153.3 ps, 6% / 8%
     - +116.1 / +115.3 ps, 6% / 8%
   * - SRAM inputs from u_seq: endpoints, slack, wire share
     - 672, +350.5 ps, 37%
     - 593, +388.8 ps, 46%

Taps (design review R34). The grid stage's log reads ``channel taps: 0 in
8 pin channels``: the flow's tapping, whose end cap is the tap cell itself,
puts a tap at both ends of every 8 um row piece between the halos, so the
grid script found none bare. The floorplan check counts a tap in 164 of 164
row pieces in each of the 8 channels, with 18 macros, each half in its
orientation, 12.00 um channels and every bank mirrored within 0.000 um
(``FLOORPLAN CHECK PASSED``). The early run on the placed database passed
its tap rule:

.. code-block:: text

    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 77072 of 77072 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

Its lock check failed in that run, because the spoiled case had been edited
in tests/cases, which the lock holds; the edit was taken back and the
derivative's own faults went into scripts/spoiled_floorplan_narrow.tcl,
which sources the locked case and adds a turned high half and a bare
channel. ``make check-floorplan-bad REVISION=narrow`` then fails as it must,
with 11 failures:

.. code-block:: text

    FAIL u_fetch_fwd.u_bank1.u_ram_hi             MY  (R0) top 0.036 um under the core edge
    FAIL pin channel fwd1lo-1hi 3.64 um
    FAIL channel fwd0: 1 of 164 row pieces hold a tap
    FAIL pin dec_valid on west M4, wanted south M5
    FAIL chain 3: 0 flops on  to open
    FLOORPLAN CHECK FAILED: 11

The first placement came to a stop once: the spare plan's coverage loop
found no free place for a cluster near a logic cell at the top of a channel
(93.9, 96.5 um), since a cluster kept 3 um from every halo and an 8 um row
piece leaves no such place. The derivative's clusters may stand 1 um from a
halo (``spare_margin`` in flow/config.tcl); 1,332 spares in 58 clusters
then covered every logic cell within 35.4 um.

Before the tree stage's repair (R36)
------------------------------------

The tree stage's database before its repair, propagated clocks, SS:

.. list-table::
   :header-rows: 1

   * - Class
     - narrow
     - release 1.2 base
   * - all endpoints
     - -75.4 ps, 430 failing, TNS -8.6 ns
     - -62.3 ps, 394 failing, TNS -5.8 ns
   * - aligner, forward / backward
     - +60.6 / +28.7 ps
     - -24.4 / +42.0 ps
   * - SRAM read cycle, forward / backward
     - +574.1 / +562.4 ps
     - +606.2 / +588.6 ps
   * - SRAM inputs from u_seq
     - +273.8 ps
     - +321.6 ps

The aligner did not get worse with its inputs spread over four channels:
the path's wire share stays at 6 to 8% and its depth at 7 of 10 to 12
cells, and the interpolators' window rows, which it ends in, lie under the
banks as before. The SRAM read cycle lost about 20 to 30 ps against the base
(218 ps access and the two halves' read registers in one channel), with more
than 560 ps left.

First layout and its sign-off
-----------------------------

``make layout REVISION=narrow`` ran to GDS in about 4 minutes (0 DRC from
the router, 0 antenna violations). ``signoff run
signoff/mataura_imd_narrow.toml``:

.. code-block:: text

    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) for instance (u_fetch_bwd.u_bank0.u_ram)
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        6 of 7 items passed
            fail cell_power_mw: 30.432 (at most 30.02)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL mataura_imd_narrow (not signed off): 27 passed; failed: frozen, rebuilt, goals, record

The frozen start, release 1.0's routed base, places fakeram_256x64, whose
abstract the derivative's configuration did not name; both narrow
configurations now list it as a macro with the reason, and the frozen check
then passes (pins, pin order and outline; ``--only frozen,macros,design``).
rebuilt and record wanted the kept views and a recorded row. Everything
else passed: setup at SS +17.3 ps, hold at FF +7.2 ps, IR 1.75%, 0 DRC,
512 cycles a CU, equivalence of the routed netlist.

The cells' power by group (``make power-census``) against release 1.2's
base (r17):

.. list-table::
   :header-rows: 1

   * - Group
     - narrow, first layout (mW)
     - release 1.2 base (mW)
   * - clock tree (SRAM clock buffers)
     - 6.088 (0.334)
     - 5.822 (0.224)
   * - registers
     - 12.613
     - 12.523
   * - combinational logic
     - 8.689
     - 8.541
   * - hold buffers
     - 0.118 (3,312)
     - 0.131 (3,193)
   * - repair buffers
     - 2.685
     - 2.771
   * - spares
     - 0.239
     - 0.226
   * - cells' part
     - 30.432
     - 30.013
   * - SRAMs, views / assumed
     - 58.880 / 36.0
     - 34.007 / 36.0

0.11 mW of the tree is the eight more SRAM clock pins (8 x 25 fF at
1.1 GHz, on the buffers' switching); the rest of the excess follows the
wires, 535,430 um against 520,400 (+2.9%), in the tree, the registers' and
the logic's switching. Hold buffers by the pin they protect: 243 on SRAM
inputs, 1,409 on scan inputs and 1,660 on register data inputs, against 221,
1,488 and 1,484 in release 1.2's base; the 80 more timed SRAM inputs took 22
more buffers. The dual revision's first layout
passed slack, electrical, lvs, routing, rtl, equiv and power in a run that
was stopped once the flow changed (r27).
