# Flow settings by stage

# Release: 1.0 and 1.1 keep their settings, so that their layouts can be built again; release 1.2's changes are
# at the end.
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.2"}]

# Speed grade: empty for the 1.1 GHz grade, fast for the 1.25 GHz grade of release 1.3, whose settings are at the
# end. Each grade has its functional constraints; clock_period (ps) is the core clock's period in them.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set clock_period [expr {$grade eq "fast" ? 800 : 909}]

# Memory set: empty for the window banks in 64-bit macros, narrow for release 1.5's derivative with each bank in
# two 32-bit macros (plan, section Release 1.5), whose settings are at the end
set memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : ""}]

# Slot: empty for the 4:1 outline of the releases up to 1.3, contrib for the derivative of release 1.4 in a 2:1
# outline (plan, section Release 1.4), whose settings are at the end
set slot [expr {[info exists ::env(SLOT)] ? $::env(SLOT) : ""}]

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavors {R L SL}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
# Master of the window banks' macros, and macros to a bank
set window_master fakeram_256x64
set bank_halves 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Floorplan
# outline is fixed (the rows and sites below) or sized (from the synthesized area). The outline is frozen
# from the routed base of run r03: its 13,480 um2 of cells and taps fill 44% of a core of 356 rows and 7100
# sites less the macros, and a 0.54 um margin gives a die of 384.48 x 97.2 um.
set outline fixed
set core_rows 356
set core_sites 7100
set core_margin 0.54
set target_utilization 0.44
set cell_growth 1.25
set aspect_ratio 4.0

# Macros
# row: both bank groups and the two stores along the north edge (release 1.0's floorplan)
set macro_layout row
set macro_halo 2.0
set pin_channel 20.0
set west_end 12.0
set center_macro_offset 25.5

# Pins
set edge_pin_layer M5
set west_pin_layer M4
set edge_pin_pitch 0.24
set west_pin_pitch 0.384
set pin_group_gap 2.0
# Edge and layer of each interface's pins, for the floorplan check: the first pattern that matches a port wins
set pin_edges {
    {^(wfill_|src_|mvin_)} {north M5}
    {^dec_} {south M5}
    {.*} {west M4}
}

# Grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# One tap in every row piece of the pin channels, placed by the grid script after the flow's tapping
set channel_taps 0

# Placement
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 16
# Chains take the flops in bands across this axis and loop along it, so that both ends lie near the scan pins:
# y gives bands from south to north that run east and back west (scan pins on the west edge).
set scan_axis y

# Checks
# The ceiling for both revisions at placement; the base aims at 44% once routed.
set utilization_limit 0.48

# Clock trees
# The clk trunk runs from the west pin to the centre of the die, with a repeater every trunk_spacing um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 100.0
set trunk_from west
set clock_max_skew 30
# Sinks and span (um) of the tree's leaf clusters; empty leaves both to the tree builder.
set cts_sink_cluster {}
set hold_margin 10
set sram_clock_lift 0
set hold_cells {}
set scan_order 0
# Threshold recovery on the routed wires (flow/finish.tcl), keeping eco_margin and recovery_guard more
set vt_recovery 0
set recovery_guard 5
set recovery_steps {SL L}

# Routing
# Global routing keeps back part of each layer for pin access and detailed routing, most on M2 and M3. M6 keeps
# less, because the mvin and vector store wires turn on it at the vector store's upper corners.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.2}

# Finish
# Gaps in the rows take decap cells where they fit and plain fillers elsewhere, largest first. The placer
# fills beside each cell with the same threshold flavour, so every flavour's cells are listed.
set fill_cells {}
foreach vt $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Spares
# Release 1.1 of the base carries them; release 1.0 and the relaid dual revision have none. The mix and its
# derivation from the drop's cones are in the plan, section Spare cells.
set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : 0}]
set spare_pitch {48.0 24.0}
set spare_margin 3.0
set spare_reach 36.0
set spare_control_units {u_cand 3 u_regs 3 u_seq 1 u_decide 1 u_cost 2}
set spare_hclk_clusters 4
# The drop puts a select and its inverter into u_cand's factor operand, whose paths have about 30 ps of slack,
# so the base's repair after the trees and on global routes keeps a reserve there (design review R19).
# Every path keeps eco_margin more, for the load that a later change puts on existing nets.
set setup_uncertainty 27
set factor_reserve 50
set eco_margin 15
set factor_capture {u_cand.factor_sym*/CLK u_cand.factor_direct_fwd*/CLK u_cand.factor_direct_bwd*/CLK}
set spare_mix {
    general {SDFHx1 2 INVx1 3 INVx2 1 BUFx2 1 BUFx4 1 HB1xp67 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO22x1 1
             AO32x1 1 OAI22x1 1 XOR2x2 1}
    control {SDFHx1 6 INVx1 8 INVx2 1 AO32x1 5 OA332x1 3 AO332x1 2 AO22x1 2 OAI22x1 1 AO21x1 1 AND2x2 1 AND3x1 1
             AND4x1 1 AND5x1 1 OR2x2 1 OR3x1 1 NAND2x1 1 NOR3x1 1 BUFx2 2 BUFx4 1 HB1xp67 2}
    hclk    {SDFHx1 6 INVx1 2 AO32x1 2 BUFx2 1 HB1xp67 1}
    fast    {SDFHx1 20 AO22x1 20 INVx1 24 AND2x2 3 NAND2x1 3 BUFx4 3 INVx2 2}
}

# Release 1.2: power and area recovery (plan, section Release 1.2)
if {$release >= 1.2} {
    # Chains are ordered along the tree once it stands, so that a scan hop stays below one leaf; 5,824 of release
    # 1.1's 7,656 hold buffers guarded scan inputs, most between flops behind different gates.
    set scan_order 1
    # Hold repair may use the kit's hold delay cells.
    set hold_cells {*/HB*xp67_ASAP7_75t_R}
    # The tree's buffers are RVT: 0.55 mW less than LVT on the workload at the same skew.
    set clock_buffers [string map {_L _R} $clock_buffers]
    # The SRAMs' inputs have 350 ps or more of setup slack at SS and their read paths 500 ps, while their views
    # ask 50 ps of hold: each SRAM is clocked one tree level above its nearest leaf.
    set sram_clock_lift 1
    # Setup repair leaves SLVT and LVT cells on paths that have slack again once routed and extracted. The guard
    # covers the fill and the final extraction, which lowered the worst slack by 3.2 ps after a recovery to the
    # bare margin in a trial layout.
    set vt_recovery 1
}

# Release 1.3: the 1.25 GHz speed grade (plan, section Release 1.3)
if {$grade eq "fast"} {
    # The factor registers' reserve served the metal-only drop of the 1.1 GHz grade; this grade's dual revision
    # is laid out afresh, so only the repair margin for an added load is kept (design review R28).
    set factor_reserve 0
}

# Release 1.4: the derivative in the 2:1 outline (plan, section Release 1.4)
if {$slot eq "contrib"} {
    # The new SoC's slot: 5,045 sites by 502 rows with the 0.54 um margin give a die of 273.51 x 136.62 um.
    set core_rows 502
    set core_sites 5045
    set aspect_ratio 2.0
    # Bank groups flush with the north edge, in the north-west and north-east corners; the source buffer and the
    # vector store in the south-west beside the source and vector pins, pins facing east into the die.
    set macro_layout contrib
    set west_end 0.0
    set store_inset 16.0
    # Pins by edge: the window fill over the north middle, source pixels and vectors on the west edge, decisions
    # on the east edge, clock, resets, AHB and scan on the south edge with clk at its middle. The short edges'
    # rows are centred at side_pin_height of the die's height, in the band below the banks.
    set pin_edges {
        {^wfill_} {north M5}
        {^(src_|mvin_)} {west M4}
        {^dec_} {east M4}
        {.*} {south M5}
    }
    set side_pin_layer M4
    set side_pin_pitch 0.384
    set side_pin_height 0.36
    # Scan pins on the south edge: chains take the flops in bands from east to west, north along the band's
    # west half and back south along its east half.
    set scan_axis x
    # The clk trunk rises from the pin at the middle of the south edge to the centre of the die.
    set trunk_from south
    # Leaf clusters of up to 64 registers within 60 um. With the tree builder's own clusters the derivative's tree
    # took 780 leaf buffers for 16,381 registers and 5.87 mW, as much as in the 4:1 outline, though its insertion
    # fell from 392 to 326 ps: the leaves, not the way from the pin, set the tree's power. Larger clusters halve
    # the leaf buffers' count at the top of the tree and keep the registers' clock slew under 61 ps at SS
    # (design review R31; run r23).
    set cts_sink_cluster {64 60}
}


# Release 1.5: the window banks in 32-bit macros (plan, section Release 1.5)
if {$memory eq "narrow"} {
    # Each window bank is two fakeram7_256x32 at one address, the low four pixels of a word in u_ram_lo and the
    # high four in u_ram_hi, facing each other across one pin channel that holds the bank's read register.
    set macro_masters {fakeram7_256x32 fakeregfile_64x64 fakeram7_128x64}
    set window_master fakeram7_256x32
    set bank_halves 2
    # Each channel carries half the pins of release 1.2's: 8 x 8.36 + 4 x 12 + 3 x 4 = 127 um a group, which
    # leaves about 106 um in the middle for the two stores and the fill pins' registers.
    set pin_channel 12.0
    # A 12 um channel leaves rows of 8 um between the halos, which the flow's tapping leaves bare (design review
    # R34).
    set channel_taps 1
    # The channels' read registers and hold buffers lie more than spare_reach from any cluster outside them, and
    # an 8 um row piece has no place for a cluster 3 um clear of both halos: clusters may stand 1 um from a halo.
    set spare_margin 1.0
    # Leaf clusters of up to 64 registers within 120 um. With the tree builder's own clusters the first layout's
    # tree took 6.09 mW against 5.82 in release 1.2's base (0.11 mW of it the eight more SRAM clock pins), and the
    # cells 30.43 mW against the bound of 30.02; release 1.4's 60 um clusters made 30% more leaf buffers here and
    # cost more, while 120 um ones gave the cheapest tree of the tree stage's trials (runs r26, r27).
    set cts_sink_cluster {64 120}
    # The dual revision is laid out afresh, so the factor registers need no reserve for a metal-only drop, as in
    # the 1.25 GHz grade (design review R28); every path keeps the repair margin for an added load.
    set factor_reserve 0
    # Denser placement: the first layout's wires were 2.9% longer than release 1.2's base (535,430 against
    # 520,400 um), which the registers', logic's and repair buffers' switching shows (runs r26, r27).
    set place_density 0.62
}
