r01: first synthesis and placement of the full design
=====================================================

The whole RTL was synthesized at the slow corner and placed on the floorplan
of the plan (commit 5cd18f6, ``make place``, 8 threads, 2 min 12 s).

Size
----

The netlist has 80,488 cells and 15,252 flops, with 69 clock gates and a
cell area of 11,382 um2 (SLVT 6.4% of cells, LVT 28.2%, RVT 65.4%). The plan
estimated about 48,000 cells. The two interpolators take 26,324 and 25,635
cells against 12,000 each, because the vertical-first filter keeps two sets
of seven raw history rows plus the preload buffer (about 3,900 flops each)
and evaluates 15 vertical and 8 horizontal 8-tap filters a cycle. LANES
does not help, since the filters stay 8 wide at 6 and 7 lanes.

::

    u_interp_bwd  26324    u_cand    8591    u_regs  792
    u_interp_fwd  25635    u_decide  4549    u_fetch_fwd/bwd  335/332
    u_cost         9637    u_seq     2452    u_vec/u_src  327/280

Synthesized area times 1.25 at 44% gives a core of 392.7 x 98.2 um, so the
die was set to 393.768 x 99.360 um instead of the planned 330 x 83 um. At 330
x 83 um the plan's utilization would be 55% as synthesized and 69% with the
growth allowance.

Timing
------

Placed timing misses by 97.6 ps (TNS -12.68 ns over 499 endpoints), all
inside units::

    u_interp_fwd.vertical_half -> u_interp_fwd.vertical_middle[172]   -97.61
    u_interp_bwd.samples[96]   -> u_interp_bwd.horizontal_outer[158]  -88.62
    u_cost.u_odd_lane.partial  -> u_cost.u_odd_lane.out_satd[13]      -54.29

The vertical half select drives about 960 multiplexers from one flop, the
phase selects likewise, and the horizontal filter on 16-bit samples has a
20-deep ripple. The fixes are in the RTL: per-column copies of the selects
and a rebalanced filter and SATD pipeline. The hclk paths pass with 194 ps
and the rst_n bound with 592 ps.

Other results
-------------

Utilization is 40.3% by the plan's definition and 49.9% by sign-off's. A
trial global route uses 18% of the resources with 11 over-full edges, the
worst at 101% where the mvin pins enter over the vector store. The floorplan
check passes, and its spoiled-layout run fails with 8 faults as intended.
The placed netlist with scan and repair buffers proves equal to the RTL. The
early sign-off run passes its checks in both modes. Not run: clock tree,
routing, full sign-off.
