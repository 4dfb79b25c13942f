Mataura-IMD design review
=========================

The plan was reviewed twice by reading it against the requirements, working
concrete cases through it. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their plusargs (``test=workload`` and so on), and own scripts by
their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Above 8 lanes a candidate's 23 single-port bank reads no longer fit
       its slot (24 candidates need 552 read cycles a CU at 12 lanes), the
       symmetric loop margin turns negative, and the source port gives only
       8 pixels a cycle.
     - LANES is legal from 6 to 8, and the top rejects other values at
       elaboration.
     - ``make sim-lanes`` (LANES = 9 must fail to elaborate, 6 to 8 must
       pass); ``test=workload`` gives 512 cycles a CU at LANES = 8. The
       testbench cannot override parameters, so runs at 6 and 7 lanes
       (cases lanes6 and lanes7, 516 and 518 cycles) were made only with the
       units' own benches and are not part of CI.
   * - R2
     - high
     - One set of seven history rows is overwritten by the next candidate's
       preload while the current candidate still needs its last eight rows.
     - Two alternating history sets, filtering vertically first on raw
       8-bit rows.
     - ``test=workload`` and ``test=edges`` (back-to-back candidates at every
       fractional phase, every beat compared with the model).
   * - R3
     - high
     - Gating a whole uni-predicted slot starves the next symmetric step's
       preload and blocks fill writes, and registers behind a closed gate
       miss their synchronous reset.
     - Gates follow a per-row valid bit, fill and control stay on the
       ungated clock, and every enable is forced on in reset.
     - ``test=workload`` (alternating uni and symmetric slots); ``make
       sim-xcheck`` (four-state run, no unknown control output after reset).
   * - R4
     - high
     - One parameter snapshot cannot serve two overlapping CUs, and a
       picture switch with queued CUs applies new parameters to the old
       picture.
     - Shadow registers committed by one write, taken at the CU flagged as
       picture start, and carried by each CU.
     - ``test=pictures`` (parameters change between pictures with the
       vector store full).
   * - R5
     - high
     - A beat offered as rst_n falls is counted upstream and dropped, and a
       synchronized hresetn loses the first AHB write after reset.
     - Ready and valid outputs forced low through the reset and the
       synchronizer tail; hresetn used directly as a synchronous reset.
     - ``test=core_reset`` and ``test=ahb_reset`` (each reset alone in
       mid-traffic, and a transfer in the first cycle after it ends).
   * - R6
     - high
     - Supply pins on M6 under M7 signal routing cannot be reached from
       above.
     - Straps on M5, M6 and M7, with the M7 straps as the supply pins.
     - IR drop at sign-off, fed over the M7 supply pins: 1.76% (run r04).
       The LEF abstract is not written yet.
   * - R7
     - high
     - An outline sized at first synthesis grows from 44% to over 50% with
       scan, repair buffers and the tree.
     - First floorplan at synthesized area x 1.25; the frozen outline is set
       from the routed base at RTL freeze.
     - ``make check-floorplan``; the routed base reads 43.9% in the frozen
       outline (run r04). The second revision is not built yet.
   * - R8
     - medium
     - The cells of each bank group need 61 to 77% of the strip under the
       banks.
     - Die of about 330 x 83 um; the interpolator may spill toward the
       center.
     - Density and congestion pictures per group from ``make picture``
       (runs r01 and r02).
   * - R9
     - medium
     - Pin channels of 12 um leave rows too short for taps.
     - Channels 20 um wide.
     - The tap rule of the early sign-off run on the placed database, in CI,
       and sign-off's placement check on the routed base (run r04).
   * - R10
     - medium
     - Sign-off's utilisation counts macros and reads well above the plan's
       44%.
     - The plan's utilization is standard cells over the core less the
       macros; the project's script reports both.
     - ``make check-floorplan`` (and its bad-input run).
   * - R11
     - medium
     - Spatial skip and direct for the next CU need the left CU's decision,
       known about 30 cycles into the next CU.
     - Candidates that use only the motion estimator's vectors go first.
     - ``test=workload`` (the left neighbor decides SKIP_L and SKIP_MED).
   * - R12
     - medium
     - dec_ready held low for more than about 30 cycles lets the next CU
       overwrite undelivered best-so-far state.
     - A two-CU decision queue, and the sequencer holds the next CU at its
       boundary.
     - ``test=stalls`` (dec_ready low for 2,000 cycles mid-stripe).
   * - R13
     - medium
     - The next CU's read-ahead can start before its strip's fill beats
       have arrived.
     - A CU's first read waits for its whole fill set.
     - ``test=stalls`` (window fill starved mid-stripe).
   * - R14
     - medium
     - Chains that mix clk and hclk flops see about 200 ps of insertion
       difference in shift mode.
     - Chains are kept within one clock domain.
     - ``make scan-sim`` through all 16 chains, and shift-mode hold at
       sign-off (+5.8 ps, run r04).
   * - R15
     - low
     - The block takes the whole 3% IR budget and leaves none to the grid
       above it.
     - None: 3% a rail is the block's own specification.
     - IR drop at sign-off (1.76% a rail, run r04).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With every fourth CTU row per engine, the first stripe of a CTU row
       waits for the last stripe of the row above on another engine, so
       each engine idles about two thirds of the time (about 22 frames a
       second).
     - Each engine takes a contiguous quarter of the CTU rows, coded as its
       own slice, so that no spatial neighbor belongs to another engine.
       This is a system change; the block already marks unavailable
       neighbors in the record. With 64-row CTUs a quarter is 17 CTU rows
       (1,088 rows) of 480 CUs a stripe, which allows 561 cycles a CU at
       1.1 GHz and 60 frames a second.
     - ``test=workload`` (cycles_per_cu against both 561 and the
       specification's 563); the integration notes.
   * - S2
     - high
     - A two-entry queue that checks only for a full queue at a CU boundary
       overflows when a stall lasts more than about two CUs.
     - A CU reserves its entry when it starts, and starts only while queued
       decisions plus CUs in flight leave one free.
     - ``test=stalls`` (dec_ready low for 2,000 cycles).
   * - S3
     - high
     - An AHB write or hresetn shortly after a commit changes the registers
       that the core is copying, so it can take a mixture of two sets.
     - The commit copies the shadows into a held set that no write or AHB
       reset changes until the core acknowledges; a second commit stalls.
     - ``test=pictures`` (a write right after each commit) and
       ``test=ahb_reset`` (hresetn during a commit).
   * - S4
     - medium
     - After a core reset alone, the partners resume mid-CU and the source
       and fill streams stay misaligned.
     - All four stream partners restart with the core reset, and the first
       CU after it is taken as a picture start and a stripe start.
     - ``test=core_reset``.

Dual-hypothesis drop
--------------------

The late drop was reviewed in the same way, against the interface's section
"Dual-hypothesis revision" and the plan's symmetric loop. Five cases showed
no fault:

- Loop budget. The factor d_fwd2 x recip(d_fwd) or d_bwd x recip(d_fwd) and
  the negation are loaded at CU start, so a dual step has the same path from
  compare to next read as a symmetric step (compare at cycle 44, next read
  possible at 47, due at 51). At a picture boundary the one factor register
  still serves both CUs, because the candidate generator answers only the
  newest started CU, so the last step of the earlier CU has been answered
  before the later one loads its factor.
- Clipping of v2. With d_fwd = 1 and d_fwd2 = 255 the point (129, 0) scales to
  32,895 and clips to 32,767, and (-179, 0) clips to -32,768. The unclipped
  value of at most 8,355,840 fits the scaler's 24-bit result, and both clipped
  values are far outside, so those steps are invalid whichever value is
  checked.
- ENABLE[8] on a picture that is not forward-only. Each CU tests its own
  record bit, so such a CU runs symmetric steps of mode 3. The cases pictures
  and edges set ENABLE[8] in some pictures with the bit clear, and the model
  gives them the same beats in both revisions.
- A core reset inside a dual picture. The first CU after it is taken as a
  picture start and needs the picture's set, ENABLE[8] included, committed
  again. The forward-only bit comes from every record, so a restart at a
  stripe start that is not a picture start needs nothing more.
- Mode 6 as the left neighbor. The used bits of the chosen PU are both set,
  so SKIP_L and SKIP_MED take pt and v2 as a forward and a backward vector,
  which refer to the same two references in the next dual CU.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - The second reference has a window of the same size and place as the
       first, so the ratio of distances divides the reach of dual steps. At
       d_fwd2 / d_fwd = 2 the point (0, 42), which is inside, gives
       v2 = (0, 84), which is not, so vertical motion of more than about 10
       pixels to the first reference gets no dual step.
     - None in the engine, because the windows and fill are fixed for both
       revisions. The interface states the reach with this example.
     - ``test=edges +case=dual_edges`` (v2 at and one quarter-pel past each
       window edge at d_fwd2 / d_fwd = 5 / 4) and the model test of the same
       edges.
   * - D2
     - low
     - In forward-only pictures the engine still gives modes 1, 2, 3 and 5
       when their enables are set, with the record's backward fields, d_bwd
       or the mirror applied to the second forward reference. In case
       dual_pictures, CU 37 (ENABLE[8] clear) decides a symmetric step and
       CU 21 (ENABLE = 0x1FF) a bi candidate, neither of which such a picture
       can code as given.
     - The engine is unchanged, since these CUs must behave as in the base.
       The interface says that software clears ENABLE[1], [2] and [5] for
       forward-only pictures, and ENABLE[3] as well when ENABLE[8] is clear.
     - ``test=pictures +case=dual_pictures`` (pictures 1 and 3 keep those
       enables set, and every beat is compared with the model).

Closure of the base and the late drop
-------------------------------------

A reading of the signed-off base, and the late drop's own work, found the
following. Each row names the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - ID
     - Severity
     - Finding
     - Fix
     - Covered by
   * - C1
     - medium
     - The specification's limits gained the frozen outline as a goal
       (die area at most 37,372 um2), and the project's copy lacked it.
     - Copied from the specification's limits.
     - sign-off lock and goals checks, every run (r06 on).
   * - C2
     - low
     - The plan said that 6 and 7 lanes could not bring the cell count
       nearer the planned 48,000, without a measurement.
     - Synthesized at each legal LANES with one script: 72,059, 73,892 and
       73,959 cells at 8, 7 and 6. LANES stays 8 (plan, section Sizes). The
       testbench takes LANES from the simulator's command line.
     - ``make synth-lanes`` (r06); ``make sim-lanes-runs``: workload and a
       mixed run at 6, 7 and 8 lanes, 516, 518 and 512 cycles a CU.
   * - C3
     - medium
     - The rtl check paired 32 registers of the SATD lanes by name with
       other bits and left 218 without a partner, so the lanes stood under
       ``[[retimed]]``. The two readers number the bits of a two-dimensional
       unpacked array differently (run r06).
     - The lanes' stored arrays are packed, and the entry is removed.
     - sign-off rtl check, r06 on (all registers paired).
   * - C4
     - low
     - The run records gave slack figures but no paths.
     - Each sign-off record lists its five worst setup and hold paths with
       their cause and the next step.
     - runs r06, r07 and r08.
   * - C5
     - low
     - The committed picture was the placed layout at 760 pixels, without a
       legend.
     - ``make picture-routed`` draws the routed layout with units, macros, a
       legend and maps of cell density and track use. From release 1.1 the
       cells outside the units are drawn by kind, as in the run records' cell
       counts, and spares in their own colours with their cluster centres.
     - doc/layout_routed.png and doc/layout_routed_dual_metal.png, titled
       with their run and commit.
   * - C6
     - medium
     - ``make signoff`` had never run as one command.
     - It now builds and signs off both revisions with their views and own
       scripts, and was run from a clean checkout with an empty build folder.
     - run r09.
   * - C7
     - medium
     - The mutant score stood exactly at the bar, 26 of 30, and another draw
       (``--seed 2``) caught 25 of 30 and failed.
     - The edges case gained far vector predictors (differences of 64 to
       32,767 quarter-pel on every axis, at a lambda where the rate decides)
       and one-CU pictures that turn the partition enables off and on. That
       catches the rate-length and cost-tag survivors of the second draw.
       The others were each applied by hand and change nothing at the ports
       that any input reaches: a repeated launch of step 0, a source-half
       flag that never gates a start, clip values far outside the window,
       SRAM writes of the stored word, clock-gate enables held on over
       registers whose extra loads are never read, and a compare that never
       meets a CU start. The SATD lane's input enable is caught at 6 and 7
       lanes only. The design is unchanged.
     - ``signoff run --only mutants --seed 2``: 27 of 30 and 17 of 20
       (after the change, both revisions); the default draw, 26 of 30, in r09.

Release 1.1: spares and the metal-only change
---------------------------------------------

The plan's sections Spare cells and Metal-only change were read for the case
where the drop comes after the base's masks. Each row names the run or check
that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - high
     - equiv against the dual revision's own synthesis would compare
       netlists that differ in every unit (2,245 cells, r07), and undecided
       multiplier points fail equiv.
     - The change is applied to the base's synthesized netlist too, which is
       the metal-only configuration's files.synth, and the rtl check proves
       the result against the dual RTL.
     - equiv and rtl pass in the metal-only sign-off runs r11 and r13.
   * - R17
     - high
     - A spare flop with a tied clock is an unclocked register, and one joined
       later to a gated branch adds an unbalanced sink where FF hold between
       gated branches is +7.4 ps.
     - Spare flops are leaves of their domain's free-running tree. The drop's
       two gated registers (u_cand.cur_flags[7] behind u_icg_cur, and
       u_cand.next_flags[7] behind beat gate 0) map onto free-running spares
       with a hold mux on the gate's enable net.
     - constrained and slack pass in r12 (base) and r13 (metal-only); the
       mapping of the two gated registers in record r11.
   * - R18
     - high
     - Spares with open outputs sit off the chains, so the drop's 47 registers
       would be unscanned after the change while the shift simulation still
       passes.
     - Spare flops are stitched into chains of their own clock with D tied,
       hclk spares into chain 15.
     - ``make scan-census``: 16,514 scan flops on the chains and none off
       them in the base and the metal-only revision, the drop's 47 registers
       among them; ``make scan-sim``: 16 chains, 1,178 shifts (r12, r13).
   * - R19
     - high
     - The drop adds a select on u_cand's factor operand, whose path had about
       30 ps of slack. Taken from a distant flop through the RTL's full step
       decode, it missed setup at SS by 152 ps (run r10).
     - A fast SLVT group beside the operand mux holds dual, dist_fwd2 and the
       select, which is dual and param_step[1] alone, one gate from
       registers. dual reaches the rest of the change through a buffer.
     - setup at SS in r11 and r13; the factor paths' slack (+30.4 ps in the
       flow's own analysis) and the trials that led there in records r10 and
       r11.
   * - R20
     - high
     - A mix counted from the synthesized change alone has no repair or hold
       buffers, while the drop's held set crosses over 100 um from u_regs to
       u_cand.
     - The mix also counts the 15 repair and 6 hold buffers that the routed
       dual revision carries on the same cones, and every cluster holds
       buffers and a hold delay cell.
     - hold at FF and electrical pass in r11 and r13 (two earlier runs failed
       electrical on long nets to far change cells, record r10); spare use by
       type in record r11.

Release 1.2: power and area recovery
------------------------------------

The plan's section "Release 1.2: power and area recovery" was read in one
hunt across ordinary operation, mode changes and budgets. Each row names
the run or check that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - high
     - Power edits in rtl/, carried into the dual patch, change the sources
       of every earlier build, so that release 1.0's and 1.1's layouts can
       no longer be made again while the base's frozen check still passes.
     - rtl/ and the dual patch stay as released; release 1.2's edits are
       eco/power_gating.patch, applied to a copy of rtl/ in the release's
       build folder, with the dual change on top; ``RELEASE`` selects a
       release's sources, patches, settings and build folders.
     - ``make rebuild-released``: r08's and r12's bases, r13's metal-only
       revision and r07's relaid dual revision rebuilt from HEAD, DEF, GDS
       and netlists equal to the release runs' digests (r18).
   * - R22
     - high
     - A shorter trunk does not cut hold buffers: it is common to every
       pair. The worst hold paths are scan hops between flops behind
       different gates.
     - Insertion is not used as a lever; the chains are ordered along the
       tree once it stands (hops that change leaf 9,444 to 1,971 in r17), and the
       tree's power is worked on by its cells.
     - Hold-buffered paths by divergence level on release 1.1 (r15); on
       release 1.2's base 3,193 hold buffers (7,656), 1,488 of them on scan
       inputs (5,824), hold at FF +8.4 ps, skew in the sign-off's clocks
       check (r16, r17).
   * - R23
     - high
     - The SRAM views' 50 ps hold on 743 inputs was estimated at 2,200 to
       3,000 buffers, beyond any listed lever.
     - SRAM inputs are counted as a class, and each SRAM is clocked one tree
       level above its nearest leaf.
     - The census found 330 buffers on SRAM inputs in release 1.1 (r15)
       and 221 in release 1.2 (r16); SRAM input setup at SS and hold at FF
       in the sign-off's slack check (r17).
   * - R24
     - medium
     - The mutant draw sits at the bar with the bench locked, so a survivor
       drawn from a new gating expression cannot get a better test.
     - Enable-style gates only, each register keeping its own load
       condition; mutants on base and dual with both draws before the patch
       landed.
     - Mutants before commit 70b88aa: base 26 of 30 and 28 of 30, control
       18 and 17 of 20; dual the same; no survivor on a new gate's enable
       (one mutant on a new enable, u_seq's entry load, was caught). The
       whole sign-off runs draw again (r17).
   * - R25
     - medium
     - Downsizing and threshold swaps by slack pick the spare flops first
       and break the planned mix and the factor path.
     - Spares are under dont_touch and out of the threshold recovery, which
       also leaves out the factor registers' cones and the cones of the
       metal-only change's paths.
     - ``make spare-census`` on the base and the metal-only revision: the
       plan's mix, 1,242 spares in 53 clusters, farthest logic cell 34.7 um
       (r17); factor paths at SS +91.0 ps in the base and +27.0 ps in the
       metal-only revision, whose setup is +8.6 ps (r16, r17).

Release 1.3: a 1.25 GHz speed grade
-----------------------------------

The plan's section "Release 1.3: a 1.25 GHz speed grade" was read against
the symmetric loop's schedule, the repair margin, the grade's limits and
its power bounds. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R26
     - medium
     - The schedule counts 3 cycles from a symmetric step's compare to the
       next step's first read (44 + 3 = 47, due by 51), but the units'
       interface bounds allow 3 to the candidate and 2 more to the read, so
       2 spare cycles are left, not 4. One stage for the vertical carry, one
       in the Hadamard sum and one in the scaling would put the read at
       cycle 52: each dependent step slips 2 cycles and a CU takes about
       526.
     - One rule: the next step's first read at or before cycle 51 of the
       previous step's slot, counted from the released RTL's own cycles; at
       the present bounds the table and the scaling together take at most 2
       added cycles (plan, section Release 1.3).
     - The grade closed with the flow alone, so no stage was added and the
       loop is release 1.2's (r19); bench_cycles_per_cu is 512 in the
       sign-off of both grade revisions (r20).
   * - R27
     - low
     - The grade's limits held cycles per CU at 563, so the 526-cycle
       overrun of R26 would pass sign-off and the plan's 512 would never be
       checked.
     - The grade's limits hold cycles per CU at 512 (three engines at 8K50
       need about 564 at 1.25 GHz).
     - bench_cycles_per_cu at 512 in the sign-off of both grade revisions
       (r20).
   * - R28
     - medium
     - The 15 ps repair margin covers an added load only (the dual drop
       took 11 ps from u_seq's CU start into u_cand's medians, r17). An
       inserted gate costs 64 ps (factor select, r17) or 70 ps (reach
       buffer, r16), so a later metal fix that inserts one spare gate on a
       path closed at the margin misses setup by about 49 ps.
     - The plan says the margin covers a load only, and drops the factor
       reserve with its reason; ``make register-slack`` counts the register
       inputs of u_cand, u_seq, u_regs and u_decide by setup slack at SS,
       and the hand-off note says where a gate can still be inserted.
     - Slack histograms of those register inputs in r19 and in each grade
       revision's sign-off steps (r20); hand-off note, section "The
       1.25 GHz grade".
   * - R29
     - low
     - Both grade configurations include the same limits, so the dual
       revision was held to the base's 37.3 mW; a relaid dual at 36.5 mW
       would pass while 12% above its own release 1.1 figure scaled to the
       clock (28.71 x 1.25 / 1.1 = 32.6 mW).
     - The dual grade's configuration bounds the cells' power again at
       32.6 mW.
     - cell_power_mw in the dual grade's sign-off (r19: 31.49 mW; r20).

Release 1.4: a derivative in a 2:1 outline
------------------------------------------

The plan's section "Release 1.4: a derivative in a 2:1 outline" and the
derivative's limits were read against the floorplan and data flow, the
mode changes and limits, and the budgets. Each row names the run or check
that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R30
     - medium
     - Only the die area held the outline, and release 1.0's 4:1 die
       (37,371.5 um2) passes it; the dual's frozen table compares with the
       derivative base rebuilt from HEAD, and the base cannot freeze against
       itself. A derivative built with the released floorplan settings, or a
       pin pitch change after the first layout, moves both revisions
       together, both pass, and the abstract given to the SoC no longer
       matches. Freezing at the first clean placement also comes before
       global routing, which found release 1.0's worst congested edge (101%)
       at a pin entry.
     - The derivative's limits hold die width and height (273.51 x
       136.62 um) besides the area; pins are frozen at the first layout that
       global-routes without overflow at the pin entries and meets the port
       budgets after the tree; the kept abstract in views/contrib then holds
       them in the base's rebuilt check; the dual freezes against the
       derivative base; a later pin move needs a reason from a report.
     - die_width_um, die_height_um and the rebuilt views check in both
       derivative sign-offs, the dual's frozen check, and check-lef-pair of
       the two abstracts (r24, r25); the first layout's global route and
       port budgets (r23).
   * - R31
     - medium
     - The power bounds were on unequal bases: release 1.2's relaid dual
       (27.28 mW) has no spares while the derivative's dual carries the spare
       plan (0.23 mW in release 1.2's base), so a dual at parity reads about
       27.51 against a 27.3 bound; the base's 30.0 lies below release 1.2's
       30.013, so a base at parity fails too.
     - Base held to 30.02 mW in the limits (release 1.2's 30.013); dual held
       to 27.52 mW in its configuration (27.28 plus the spare plan's 0.23).
     - cell_power_mw in both derivative sign-offs; the power census by group
       with the spares' share beside release 1.2's (r23, r24).
   * - R32
     - medium
     - The first floorplan put u_cand in the south-west and u_decide at the
       east edge, about 190 um apart, and u_cost about 100 um from u_decide.
       At 0.6 to 0.8 ps/um of repeated wire at SS, the loop from u_decide's
       left vectors into u_cand's medians (+35 ps at 909 ps before repair)
       would fall to about -80 to -115 ps, and u_cost into the decider's gate
       enables (+20 ps) to about -40 to -60 ps, with no RTL change allowed
       and little power to spend on upsizing.
     - u_cand, u_seq, u_cost and u_decide stay together in the south middle;
       only u_decide's output queue, whose beats leave a register, sits by
       the decision pins; the source and vector stores stay in the
       south-west behind their registers.
     - The record's worst paths at placement and before the tree stage's
       repair for these classes, with their wire share, beside release
       1.2's base (r23).
   * - R33
     - low
     - CI took 21 minutes at release 1.3 against its 20-minute aim; placing
       the derivative base and running its floorplan check and early run
       adds about 3 to 5 minutes.
     - CI places the derivative base and runs its floorplan check and early
       run, and the whole CI run stays under 30 minutes; the README says
       which revisions CI places and which only ``make signoff`` builds.
     - CI's step times in the release record (r25).
   * - R34
     - high
     - 12 um pin channels (release 1.5) leave rows of 8 um between the
       halos, and the flow taps no row that short (R9 again): 163 of 356
       rows would hold channel pieces with no tap within 30 um, while the
       read registers, the SRAM inputs' hold buffers, the early clock
       buffer and spares must sit there, so the early run would fail on the
       first placement. 18 um channels would be tapped but give groups of
       151 um whose ends land on the source buffer and the vector store.
     - The grid script places one tap cell in every channel row piece that
       the flow's tapping left bare, and the floorplan check counts a tap in
       each piece; a channel of 18 um or more needs the stores moved. Found
       at the first placement: the flow's tapping, whose end cap is the tap
       cell itself, already puts a tap at both ends of every 8 um piece, so
       the grid script placed none; it stays as the guard.
     - The early run's tap rule on the narrow base's placed database in CI
       (``make early-narrow``); check-floorplan's count, 164 of 164 pieces
       in each of the 8 channels, and its spoiled case with one channel's
       taps removed, which fails (r26).
   * - R35
     - medium
     - The constraints derated the typical-only SRAM views by master name,
       so fakeram7_256x32 would have been timed with the 5% derate, or the
       query would have matched nothing once fakeram_256x64 was gone; the
       macro placement keyed banks by bank number, so both halves of a bank
       would have shared a key, and the floorplan check expected 10 macros
       with one orientation a bank.
     - The 10% derate applies to the library cells of every memory instance
       present (a query on is_memory), in all four SDC files; macro
       placement, SRAM clock buffers, the orientation rule and the
       floorplan check key each window macro by direction, bank and half.
       The released revisions' constraints come out unchanged: release
       1.2's base synthesizes with them to r17's netlist bit for bit.
     - The sign-off's sdc check and the SRAM read timing at SS in both
       narrow revisions' runs; check-floorplan counting 18 macros with the
       orientation of each half; make rebuild-released (r26, r27, r28).
   * - R36
     - low
     - The plan gave the aligner's inputs a spread of 106 to 127 um; its
       read registers sit in the channels, whose centres span 57 um in
       release 1.2 and 98 um with four channels, a 71% longer spread, with
       each rotate select driving 256 multiplexers across it. At about
       +80 ps before repair at 909 ps and 0.6 to 0.8 ps/um for the 41 um
       more, the path should still close.
     - Figures corrected; the path is named as the one to watch at
       placement. Measured, it did not get worse: +164.0 ps at placement
       and +60.6 ps after the tree before its repair in the forward
       direction, against +116.1 and -24.4 ps in release 1.2's base, with
       6% wire in both (r26).
     - The record's slack of the fetch-to-interpolator path at placement
       and after the tree, with its wire share, beside release 1.2's base
       (r26).

Release 1.6: the dual drop on the 32-bit-bank derivative in metal only
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R37
     - high
     - Every metal-only rule and per-revision setting was keyed on the
       names ``dual_metal``, ``base`` and ``dual``: ``make
       REVISION=dual_narrow_metal layout`` would have found no memory set,
       spares or design file, synthesized and laid out afresh, and taken
       release 1.2's base and dual netlists; editing those rules touches
       what r13's and r17's metal-only layouts are built from.
     - The metal-only rules are a table keyed by base, dual revision,
       memory set and the base's release run (Makefile, ``METAL_*``);
       memory set, spares, design file, skipped stages, scan netlist, GDS
       comparison's base, spare report and equivalence hints read it.
       Found on the way: the derivation reused base nets by their
       synthesized function, while the routed base had 84 inverters whose
       input repair had complemented; the first mapping read one of them
       and failed the sign-off's equivalence on two registers (r29). The
       derivation now also simulates the routed base's netlist and reuses a
       net only where its driver computes the same function there.
     - ``make rebuild-released`` with r13's and r17's ``dual_metal`` bit
       for bit after the change (r29, r30); release 1.2's and 1.1's patches
       byte for byte equal with the routed-function filter (r29); ``make
       REVISION=dual_narrow_metal layout`` from a clean checkout, whose log
       names ``narrow``'s build, ``dual_narrow``'s netlist and the narrow
       limits (r30).
   * - R38
     - high
     - ``narrow``'s threshold recovery did not keep the change's own cones,
       and it kept no factor reserve; a plan that measured only the factor
       paths would have missed a u_regs path (-13.0 ps in r16 under the
       same setting).
     - ``make tap-table`` times every tap pin, the factor registers'
       inputs and launched paths, the select's start points, and on the
       mapped layout the 47 new registers' inputs, at SS and FF, each corner
       in its own session, with the distance to each spare cluster kind and
       the free hold cells within reach. Measured: on ``narrow`` the select's
       worst start point is param_step[1] (+27.9 ps at SS through it) and
       the factor inputs +48.4 ps; on the mapping, the factor inputs +10.9
       ps (our extraction) and +18.9 ps in the sign-off, the u_regs
       registers' inputs +155.9 ps, hold at least +15.2 ps. The hand-off
       note says that ``narrow`` keeps neither reserve nor cones.
     - The tables in the first record, on the base and on the mapping
       (r29), and ``make tap-table-bad``, which fails on a pin the layout
       lacks.
   * - R39
     - high
     - The planned launch and capture moves rested on a false premise and on
       scripts that cannot make them; with +8.4 ps of hold at FF in
       ``narrow`` an earlier launch or later capture breaks hold, and a
       reach buffer had measured -33.6 ps (r16).
     - Mapping by release 1.2's rule (no reach buffer ahead of the fast
       group's gates). The mapping met every check of the sign-off at its
       first whole run (setup +18.9 ps at SS, hold +9.9 ps at FF, in both
       modes), so no
       early copy and no clock move was made, and the patch carries no clock
       reconnection.
     - Hold at FF in both modes in the revision's sign-off (r29, r30); no
       pin was moved, so there are no moved loads or scan hops to report.
   * - R40
     - medium
     - Nothing tied the ECO to the masks that were made: a fix to a shared
       rule that shifts ``narrow``'s layout would still pass base_layers.
     - r27's digests of ``narrow`` and ``dual_narrow`` (synthesized
       netlist, routed DEF, GDS and netlist) were recorded from a build of
       ac74990, whose hand-off views equal views/narrow and
       views/dual_narrow, and joined ``make rebuild-released``; the
       metal-only rules run ``metal-base`` before any mapping and refuse a
       base that differs.
     - ``make rebuild-released`` with release 1.5's two bit for bit (r29);
       ``make metal-base-bad``, which sees the refusal on a spoiled digest
       (r29, and in ``make signoff``'s own steps).
   * - R41
     - medium
     - CI took 46.7 minutes beside a sign-off (r28); running steps or
       revisions side by side in shared build folders races.
     - CI keeps the model tests, the function checks and each family's base
       placement with its floorplan check, spoiled case and early run, in
       six lanes with their own build folders and pinned threads, after one
       serial step that patches the shared sources; the metal-only layouts
       moved to ``make signoff``, whose four family lanes run side by side
       with each metal-only revision after its base, the sign-off command
       one revision at a time, and the simulations in each revision's own
       folder.
     - CI's step and lane times on an idle machine from a clean clone (r29:
       872 s in five lanes; r30: 452 s in six); the one-command ``make
       signoff`` recorded with its duration (r30: exit 0, 9,537 s, the ten
       sign-off runs back to back through the lock setting its length).
   * - R42
     - high
     - The plan scaled vectors with a rounded reciprocal and rounding half
       away from zero. AVS2 derives the symmetric mirror, the dual step's
       second vector and both direct vectors with floor(16384 / d) and an
       arithmetic shift, so a decision beat could carry a vector that the
       decoder does not form, for example backward (6, 11) for forward
       (-4, -7) at d_fwd 2 and d_bwd 3, where AVS2 gives (6, 10).
     - The plan's section "Vector scaling" gives the three derivations. The
       scaler takes a registered rounding term with the factor (8192, 8191
       negated, or recip(d_col) - 1 flipped by sign for direct), and the
       model, the case writer and the dual unit bench follow the plan.
     - ``make model-test`` (the table of worked vectors, d = 1 and 255,
       zero and negative components, clipping); the regenerated cases and
       ``make dual-unit``, which fail on the earlier RTL (10 of 12 base
       runs, 16 of 20 dual runs, 477 unit mismatches) and pass now (r31).
       The unit bench never sends d_col = 0; only the edges case covers it.
   * - R43
     - high
     - The commit handshake had no defined state after reset. hresetn kept
       it IDLE only if it was IDLE, and the acknowledge cleared only at a
       clk edge. With clk not yet running, a CTRL write could hold the bus
       for good, or a commit closed on a stale acknowledge and the first
       picture never started.
     - hresetn returns the handshake to IDLE. A request is raised only while
       the synchronized acknowledge reads low, and a commit made otherwise
       waits in WAITING with COMMIT_BUSY set and no wait state. The core
       reset masks the acknowledge before its synchronizer, which counts
       only from the third hclk cycle after hresetn.
     - ``make sim-commit`` and ``sim-commit-dual``: eight power-up states
       of the handshake and acknowledge, a commit before clk starts, CTRL
       writes in the first cycles after either reset order, and a stale
       acknowledge through an AHB reset with clk stopped. On the earlier RTL
       all eight runs fail (84 of 112 sequences); now all pass (r31).
   * - R44
     - low
     - Two parts of the R43 repair are not seen at the ports at the
       specified clocks: the core reset's mask on the acknowledge and the
       wait for the acknowledge synchronizer to refill after hresetn. With
       clk faster than hclk, WAITING alone already keeps the observed
       behaviour.
     - None. Both keep the rule that a request closes only on an
       acknowledge given for it, which a slower clk would need.
     - Reasoning only. ``make sim-commit`` passes on copies with either part
       removed, so no test covers them.
