Runs
====

Each row is a run that decided something. Slack is at the slow corner with
5% OCV and 27 ps setup uncertainty, hold at the fast corner with 8 ps. Area
is standard-cell area. The commit is the one the run was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 5cd18f6
     - global placement
     - -97.6
     - -12.68
     - -9.5
     - 11 edges (trial route)
     - not routed
     - 11,382 (synthesized)
   * - r02
     - 19c4bf5
     - global placement
     - +3.6
     - 0.00
     - -8.0 (ideal clocks)
     - 9 edges (trial route)
     - not routed
     - 11,077 (synthesized)
   * - r03
     - 28cbf2f
     - GDS, whole sign-off
     - +45.5 (setup, func, SS)
     - 0.00
     - +8.0 (FF)
     - 0
     - 0
     - 13,336 (placed)
   * - r04
     - ff05d0e
     - GDS, whole sign-off, frozen outline
     - +17.9 (setup, func, SS)
     - 0.00
     - +5.8 (FF)
     - 0
     - 0
     - 13,308 (placed)
   * - r05
     - 0be6226
     - GDS, whole sign-off, SIGNOFF PASS
     - +17.9 (setup, func, SS)
     - 0.00
     - +5.8 (FF)
     - 0
     - 0
     - 13,308 (placed)
   * - r06
     - bf6a59f
     - GDS, whole sign-off (bench checks broken by a testbench edit)
     - +24.3 (setup, func, SS)
     - 0.00
     - +7.4 (FF)
     - 0
     - 0
     - 13,147 (placed)
   * - r07 (dual)
     - d9d177b
     - GDS, whole sign-off, SIGNOFF PASS
     - +27.4 (setup, func, SS)
     - 0.00
     - +9.0 (FF)
     - 0
     - 0
     - 13,118 (placed)
   * - r08
     - aa91586
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.3 (setup, func, SS)
     - 0.00
     - +7.4 (FF)
     - 0
     - 0
     - 13,147 (placed)
   * - r09 (both)
     - 82faf46
     - make signoff from a clean checkout, release bars, SIGNOFF PASS for both
     - +24.3 base, +27.4 dual
     - 0.00
     - +7.4 base, +9.0 dual
     - 0
     - 0
     - 13,147 base, 13,118 dual
   * - r10
     - 332061b to 62133cb
     - trial mappings of the drop onto the base's spares, one whole sign-off
     - -152.3 to +30.5 (metal-only, flow's own)
     - -4.44 to 0.00
     - +7.6 to +8.3 (flow's own)
     - 0
     - 0
     - 13,468 to 13,597 (placed, base)
   * - r11
     - 584b8f9
     - metal-only change, whole sign-off, SIGNOFF PASS
     - +41.5 (setup, func, SS)
     - 0.00
     - +8.2 (FF)
     - 0
     - 0
     - 13,597 (placed, the base's)
   * - r12
     - 0105ed2
     - base with spares, whole sign-off, SIGNOFF PASS
     - +41.8 (setup, func, SS)
     - 0.00
     - +7.0 (FF)
     - 0
     - 0
     - 13,587 (placed)
   * - r13
     - 0105ed2
     - metal-only change on r12's base, whole sign-off, SIGNOFF PASS
     - +42.2 (setup, func, SS)
     - 0.00
     - +6.8 (FF)
     - 0
     - 0
     - 13,587 (placed, the base's)
   * - r14 (all)
     - 4019205
     - make signoff from a clean checkout, release bars, SIGNOFF PASS for all three
     - +41.8 base, +42.2 metal-only, +27.4 dual
     - 0.00
     - +7.0 base, +6.8 metal-only, +9.0 dual
     - 0
     - 0
     - 13,587 base and metal-only, 13,118 dual
   * - r15
     - 88e731f
     - power census of release 1.1's three signed-off layouts (no new layout)
     - +41.8 base (r12)
     - 0.00
     - +7.0 base (r12)
     - 0
     - 0
     - 13,587 (placed, r12)
   * - r16
     - 70b88aa to 9c86704
     - release 1.2's trials, each laid out to GDS and judged by the flow's power estimate and timing
     - +11.3 to +40.4 (flow, by trial)
     - 0.00
     - +7.4 to +10.4 (flow)
     - 0
     - 0
     - not recorded
   * - r17 (all)
     - ec43245 base, 9a89494 dual revisions
     - release 1.2, whole sign-off with the record, SIGNOFF OPEN (cells' power goals) for all three
     - +19.8 base, +20.9 dual, +8.6 metal-only
     - 0.00
     - +8.4 base, +10.1 dual, +8.4 metal-only
     - 0
     - 0
     - 13,118 base and metal-only, 12,949 dual
   * - r18
     - 9a89494
     - released layouts rebuilt bit for bit; equivalence of the dual revisions' routed netlists
     - as released
     - 0.00
     - as released
     - 0
     - 0
     - as released
   * - r19
     - c07611b
     - the 1.25 GHz grade's first layout, base and relaid dual, to GDS; slack, electrical and power checks
     - +17.7 fast, +15.4 dual_fast (sign-off); -88.7 and -144.6 before the tree's repair
     - 0.00 (-16.03 and -23.42 before the repair)
     - +9.3 fast, +10.1 dual_fast
     - 0 fast, 1 edge dual_fast (global route)
     - 0
     - not recorded
   * - r20
     - 530f4b4 (release 1.2's), 2d308ff (the grade's)
     - ``make signoff`` as one command with the record: release 1.0's base, release 1.2's three (SIGNOFF OPEN, cells' power goals), the grade's two (SIGNOFF PASS, 30 checks)
     - +19.8 base, +8.6 metal-only, +20.9 dual, +17.7 fast, +15.4 dual_fast
     - 0.00
     - +8.4, +8.4, +10.1, +9.3, +10.1
     - 0
     - 0
     - 13,118; 13,118; 12,949; 13,412 fast; 13,325 dual_fast
   * - r21
     - 4c54b36 (runs/signoff.csv), 38b9186 (CI)
     - the grade's two with the release bars (SIGNOFF PASS, 31 checks each); the seven released layouts compared bit for bit; CI from a clean clone
     - as r20
     - 0.00
     - as r20
     - 0
     - 0
     - as r20
   * - r22
     - eac125f
     - ``make signoff`` from a clean checkout, one command, exit 0: release 1.2's three SIGNOFF OPEN (listed power goals), the grade's two SIGNOFF PASS; record checks passed
     - as r20
     - 0.00
     - as r20
     - 0
     - 0
     - as r20
   * - r23
     - f766ac3 (first layout), de1a712 (tree's leaf clusters)
     - the derivative's first placement and layout, both revisions, to GDS; whole sign-off of the base (SIGNOFF FAIL on the cells' power, 30.18 mW of 30.02); tree trials at the tree stage
     - +22.0 contrib (sign-off); -145.2 before the tree's repair
     - 0.00 (-7.14 before the repair)
     - +8.4 contrib
     - 1 edge contrib (global route, inside u_interp_fwd), 0 dual_contrib
     - 0
     - 13,142 contrib
   * - r24
     - de1a712 (layouts), 914eda0 (views), 7326d6b (runs/signoff.csv)
     - both derivative revisions signed off whole with the record (SIGNOFF PASS, 29 and 30 checks), the base again with the release bars (SIGNOFF PASS, 30 checks)
     - +16.7 contrib, +22.4 dual_contrib
     - 0.00
     - +6.0, +9.9
     - 0
     - 0
     - 13,034 contrib; 12,927 dual_contrib
   * - r25
     - cc2a502
     - ``make signoff`` from a clean checkout, one command, exit 0: the grade's and the derivative's four with the release bars SIGNOFF PASS, release 1.2's three SIGNOFF OPEN (listed power goals); ``make rebuild-released``, nine layouts bit for bit; CI from a clean clone, 23 steps
     - as r17, r20 and r24
     - 0.00
     - as r17, r20 and r24
     - 0
     - 0
     - as r17, r20 and r24
   * - r26
     - 11cef6c
     - the 32-bit-bank derivative's first placement (early run and floorplan check with its spoiled case) and first layout of ``narrow`` to GDS; whole sign-off of it (SIGNOFF FAIL on the cells' power, 30.432 mW of 30.02, and the frozen start's missing abstract); function checks of the narrow RTL
     - +17.3 narrow (sign-off); -21.8 at placement, -75.4 before the tree's repair
     - 0.00 (-0.16 at placement)
     - +7.2 narrow
     - 25 edges at the stores' pin faces (trial global route at placement), none in a channel
     - 0
     - 13,109 narrow
   * - r27
     - d86e821 (flow), ac74990 (views, runs/signoff.csv)
     - the derivative's power trials (tree stage and routed) and both revisions signed off whole with the record (SIGNOFF PASS, 30 checks each), with their own steps
     - +19.4 narrow, +21.7 dual_narrow
     - 0.00
     - +8.4, +9.2
     - 11 edges at the stores' pin faces (trial global route at placement), none in a channel
     - 0
     - 13,030 narrow; 13,093 dual_narrow
   * - r28
     - aad8cdd; d4c311d (``make sram-hold-buffers``)
     - ``make signoff`` from a clean checkout (stopped after release 1.2's three, SIGNOFF OPEN on their listed goals), then ``narrow`` and ``dual_narrow`` with the release bars SIGNOFF PASS, 31 checks each, and both abstracts equal release 1.0's; ``make rebuild-released``, eleven layouts bit for bit; CI from a clean clone, 27 steps, 47.4 and 46.7 minutes on a shared machine; SRAM inputs' hold by memory, release 1.2's base against ``narrow``, and a tree-stage trial of the leaf clusters
     - as r17 and r27
     - 0.00
     - as r17 and r27
     - as r17 and r27
     - 0
     - as r17 and r27
   * - r29
     - b757232 (CI), e0cc472 (rebuilt releases), fa1a7f0 (flow), 1557501 (views), fe2a8d0 (row)
     - CI in five lanes on an idle machine (872 s); r27's layouts pinned by digests from ac74990 and all thirteen released layouts rebuilt bit for bit; the taps on ``narrow``; the first metal-only mapping (SIGNOFF FAIL: two registers, from base nets whose function repair had changed) and, with the derivation fixed, ``dual_narrow_metal`` SIGNOFF PASS with the record, 30 checks, and its own steps
     - +18.9 dual_narrow_metal
     - 0.00
     - +9.9
     - none (ECO routes 373 nets)
     - 0
     - 13,030 dual_narrow_metal
   * - r30
     - e46545d (CI), 03592cd (``make signoff``, ``make rebuild-released``)
     - CI in six lanes on an idle machine, 30 steps, 452 s; ``make signoff`` from a clean clone as one command in four lanes, exit 0, 9,537 s: ``dual_narrow_metal``, release 1.5's two and the grade's and 2:1 derivative's four SIGNOFF PASS with the release bars, release 1.2's three SIGNOFF OPEN on their listed goals, every own step and abstract comparison ``ok``; ``make rebuild-released`` at 03592cd
     - as r17, r20, r24, r27 and r29
     - 0.00
     - as r17, r20, r24, r27 and r29
     - as before
     - 0
     - as before
   * - r31
     - 4a17350 (CI), 0a42a1b and 0fef465 (``make signoff``)
     - release 1.7: AVS2's vector derivations and the repaired commit handshake, with tests failing on the earlier RTL; CI 32 steps in 387 s; every revision laid out again and signed off with the record: six SIGNOFF PASS, release 1.2's three OPEN on their power goals, ``dual_narrow_metal`` FAIL on its metal-only mapping (setup listed)
     - +8.5 dual_metal; -162.9 dual_narrow_metal
     - 0.00 (1.43 dual_narrow_metal)
     - +4.6 dual_fast
     - none
     - 0
     - 13,233 base
