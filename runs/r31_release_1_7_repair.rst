r31: release 1.7, the AVS2 derivations and the commit handshake laid out in every revision
===========================================================================================

The repair
----------

Two faults of the RTL were mended at their cause (design review R42 and
R43). The scaler's reciprocal and rounding gave vectors that AVS2 does not
derive, for example backward (6, 11) where the decoder forms (6, 10), and
the commit handshake took its state after reset from its power-up value
(128e302, 1273a5c, bdfddf8; the dual patch and the clock-gating patch were
written again on the new sources). The model, the regenerated cases, the
dual unit bench and a new testbench of the handshake follow the plan and
the interface, not the RTL.

Each test below was run on the RTL before the repair (f3b955a) and after it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the repair
     - After it
   * - ``make model-test``
     - 122 passed, 1 expected failure (the old model)
     - 142 passed, 1 expected failure, the AVS2 table among them
   * - the base runs on the regenerated cases (Verilator)
     - 10 of 12 fail; ``regs`` and ``release`` pass, as their cases scale
       exactly. First miss of ``edges``: CU 88, backward (6, 11) against
       (6, 10)
     - 12 of 12 pass
   * - the dual runs (``make sim-dual``)
     - 16 of 20 fail
     - 20 of 20 pass
   * - ``make dual-unit``
     - UNIT FAIL, 477 mismatches (``second vector is 0xb0006, expected
       0xa0006``)
     - UNIT PASS: 752 dual, 2,552 symmetric, 56 clipped and 413 direct
       steps
   * - ``make sim-commit``, ``sim-commit-dual`` (eight power-up states
       each)
     - 8 of 8 runs fail, 84 of 112 sequences: a CTRL write held for more
       than 40 hclk cycles, STATUS 0 with the core in reset and no decision
       in 8,000 clk cycles, or 1 to 3 wait states after hresetn
     - 8 of 8 pass on the base and the dual RTL; COMMIT_BUSY clears 7 to 9
       hclk cycles after the commit or after rst_n rises

Two parts of the handshake repair, the core reset's mask on the
acknowledge and the wait for its synchronizer to refill, are not seen at
the ports at the specified clocks: ``sim-commit`` passes on copies with
either removed (R44).

CI
--

``bash .ci/run`` on 4a17350 in a fresh clone with an empty HOME: 32 steps
passed, none failed, 387 s, with the two handshake runs in the RTL lanes.
4a17350 differs from the commit of ``make signoff`` (0a42a1b) only in
signoff/pending, which CI does not read. CI ran again on 1e83db8, the release's
records and documents on top of 0fef465: 32 passed, none failed, 361 s.

.. code-block:: text

    ok    function                       358 s
    ok    sim-commit                       1 s
          lane rtl        365 s
    ok    function-dual                  365 s
    ok    sim-commit-dual                  2 s
          lane rtl_dual   385 s
          lane base       294 s
          lane fast       286 s
          lane contrib    285 s
          lane narrow     286 s
    32 passed, 0 failed, 0 not run, 387 s

Layouts on the flow's extraction
--------------------------------

Every revision was laid out from its synthesis at 2 threads, as ``make
signoff`` lays it out, with the flow and floorplan of its release
unchanged. The flow's own timing at the end of each layout (ps):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - ``base``
     - +14.8
     - +10.8
   * - ``dual``
     - +18.6
     - +10.5
   * - ``fast``
     - +19.6
     - +10.4
   * - ``dual_fast``
     - +6.2
     - +4.7
   * - ``contrib``
     - +19.5
     - +10.4
   * - ``dual_contrib``
     - +18.0
     - +9.8
   * - ``narrow``
     - +18.9
     - +8.9
   * - ``dual_narrow``
     - +19.7
     - +9.1

The digests of ``base`` and ``narrow`` from these builds were recorded as
r31's in runs/released.sha256, and ``make signoff`` rebuilt both bit for bit
before mapping onto them (below).

The metal-only mappings
-----------------------

The change was derived again from the new synthesized netlists and mapped
onto the new bases' spares. The first mappings, by release 1.6's rules,
missed setup by 44.6 ps (``dual_metal``) and 361.4 ps
(``dual_narrow_metal``). Their worst paths ran through spare gates of x1
drive with far or many readers, and through 18 AO332 gates that synthesis
uses for three two-input products with a pin repeated. The spares hold two
AO332 a cluster, so these landed up to 104 um from their place. Three
changes of the mapping followed, each judged on the layout before the next
(1b8e3d0):

.. list-table::
   :header-rows: 1

   * - Mapping
     - ``dual_metal``, setup at SS (flow)
     - ``dual_narrow_metal``, setup at SS (flow)
   * - release 1.6's rules
     - -44.6
     - -361.4
   * - a reach buffer after a new gate with far change cells
     - -84.2
     - -177.6
   * - and the AO332s in AO222 form on AO22 and AO32
     - -23.8
     - -326.1
   * - and each gate mapped at the mean of its neighbours already on
       spares, most neighbours first
     - -4.3
     - -155.8

The sign-off's timing alone (``--only slack``) on the last mappings gave
``dual_metal`` +8.5 ps of setup at SS and +10.9 ps of hold at FF, and
``dual_narrow_metal`` -162.9 ps:

.. code-block:: text

    setup/func/SS  -0.1629 ns (at least 0), u_seq.header_cu_pointer[2]$_DFFE_PP_/QN to
                   spare_g19_sdfhx1_1/D; 43 of 33746 endpoints miss, by 1.43 ns in all

The tap table of ``dual_narrow_metal`` (``make tap-table TAP_OF=change``)
puts the miss on 18 of the 36 new u_regs registers' inputs, from -155.8 to
-23.2 ps: the 16 per-tag d_fwd2 registers and the two per-tag ENABLE[8]
bits.
Their select is formed from the CU start, which leaves u_seq 535 ps after
the clock, so about 260 ps remain for a reach buffer, the select gate, a
second buffer for its nine readers, two mux levels and the complement
inverter in front of each spare flop. The spare flops' clock arrivals on
``narrow`` span 406 to 438 ps at SS (a one-off query of the routed base, not
kept), too little to buy that back by the choice of flop. u_cand's factor
inputs keep +6.1 ps on this mapping.

A fourth derivation gave each per-tag d_fwd2 register the next-state cone of
its d_bwd sibling in ``narrow``, with the registers swapped, so as to read
the base's sized select nets (the d_bwd registers keep +187 ps or more at SS
on the flow's extraction). Repair had rebuilt several of those select nets
in the routed base, so the derivation copied their cones from the CU start
again, and the mapping missed by 372.3 ps on the flow's extraction. It was
not kept. The miss stays open in signoff/pending, and ``dual_narrow`` is the
SoC's path.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=2 SIGNOFF_CORES=12``
in a fresh clone of 0a42a1b beside the working tree, with an empty build
folder and HOME=/tmp, as one command: it ended after 10,502 s (2 h 55 min)
with exit 2, because four revisions had a failing step. Every sign-off
recorded its figures, so the record check is N/A in each and the release
bars were not run.

The first two sign-offs, ``contrib`` and ``narrow``, failed the crossings
check on one item that the repair brought in:

.. code-block:: text

    unlisted/func  1 crossings with no [[crossing]] entry: u_reset_sync.core_rst_n (clk)
                   to u_regs.u_ack_sync.stage1 (hclk)

The core reset masks the acknowledge ahead of its synchronizer, so it
reaches the synchronizer's first stage. It was listed with the reset scheme
in every configuration (0fef465; ``--only crossings`` on ``contrib``: 8 of 8
items). The clone took 0fef465 while the other lanes were still laying out,
so every later sign-off of the run used it, and the two failed ones were run
again in the same clone under the run's lock, after the lanes' own
sign-offs: ``contrib`` SIGNOFF PASS, 29 checks (frozen N/A, as in r24), and
``narrow`` SIGNOFF PASS, 30 checks.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup at SS
     - Hold at FF
     - Cells' power (bound)
     - IR drop
     - Own steps
   * - ``base``
     - SIGNOFF OPEN, 29 passed, goals open
     - +16.3 ps
     - +10.9 ps
     - 30.207 mW (27.9)
     - 1.75%
     - all ok
   * - ``dual_metal``
     - SIGNOFF OPEN, 29 passed, goals open
     - +8.5 ps
     - +10.9 ps
     - 27.567 mW (25.57)
     - 1.75%
     - all ok
   * - ``dual``
     - SIGNOFF OPEN, 29 passed, goals open
     - +20.1 ps
     - +10.2 ps
     - 26.834 mW (24.40)
     - 1.75%
     - all ok
   * - ``fast``
     - SIGNOFF PASS, 30
     - +17.2 ps
     - +9.8 ps
     - 35.014 mW (37.3)
     - 1.99%
     - all ok
   * - ``dual_fast``
     - SIGNOFF PASS, 30
     - +21.3 ps
     - +4.6 ps
     - 32.087 mW (32.6)
     - 2.00%
     - check-views FAIL (below)
   * - ``contrib``
     - SIGNOFF PASS, 29 (rerun)
     - +22.9 ps
     - +10.0 ps
     - 29.527 mW (30.02)
     - 1.68%
     - all ok
   * - ``dual_contrib``
     - SIGNOFF PASS, 30
     - +18.9 ps
     - +9.7 ps
     - 26.733 mW (27.52)
     - 1.68%
     - all ok
   * - ``narrow``
     - SIGNOFF PASS, 30 (rerun)
     - +22.4 ps
     - +8.0 ps
     - 29.868 mW (30.02)
     - 1.76%
     - all ok
   * - ``dual_narrow``
     - SIGNOFF PASS, 30
     - +22.0 ps
     - +8.9 ps
     - 27.165 mW (27.52)
     - 1.75%
     - all ok
   * - ``dual_narrow_metal``
     - SIGNOFF FAIL, 28 passed; slack open, electrical failed
     - -162.9 ps
     - +8.7 ps
     - 27.294 mW (30.02)
     - 1.76%
     - all ok, metal-base among them

In every revision the benches cover 99.3% of lines and 94.8 to 94.9% of
branches and catch 90% of both mutant sets. ``dual_narrow``'s clock skew is
29.9 ps (57.0 ps in r27). The nine abstract comparisons all passed, and 173
own steps were ``ok``.

``dual_narrow_metal``'s electrical check failed on the slew of ten spare
gate inputs of its mapping, at worst 326.9 ps against 320 ps
(``spare_g09_ao32x1_0/B2``). It is listed in signoff/pending beside the
setup miss since the run, so a sign-off of the same layout now gives
SIGNOFF OPEN; that was not run.

``dual_fast``'s own Liberty check (``check-lib`` in ``check-views``) failed
on one figure of 925 at each corner:

.. code-block:: text

    FAIL {hrdata[4]} hclk late: model 753.92, routed block 738.24 ps
    SS: 925 figures, worst delta +15.68 ps ({hrdata[4]} hclk late), 1 outside 5 ps or 2%

The model is later than the routed block, so it is pessimistic there; the
sign-off's rebuilt check, which holds the kept Liberty within 1% of the one
just built, passed. Its cause was not found in this run.

``metal-base`` rebuilt ``base`` and ``narrow`` in the clean clone equal to
r31's digests, recorded from the trial builds, and ``make rebuild-released``
in the clone afterwards gave ``RELEASED r31 base PASS: 4 of 4 files equal``
and the same for ``narrow``. ``make rebuild-released-bad`` failed its
comparison as it must (``RELEASED r31 base FAIL: 3 of 4 files equal``).
