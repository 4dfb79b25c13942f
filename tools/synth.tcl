# Synthesis of mataura_imd at the slow corner
# Words: top, result folder, constraints, thread count, then the RTL files.
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set threads [lindex $argv 3]
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# Cells, slow corner
# The first file sets the units (ps, fF), so the SRAM views, in ns and pF, come last.
foreach vt {R L SL} {
    set lib_dir $platform/lib/NLDM
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# The revision's SRAM masters come from the make rules.
set macros $env(MACRO_MASTERS)
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells left to the layout
# DFFHQx4 has no scan twin, the scan and gate cells are placed by the flow or the RTL, and the fractional
# sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*}

# Leakage
# Each SLVT cell counts 25% larger than its RVT twin, which keeps SLVT to the third of the cells that the
# encoder's leakage budget allows.
set_layout_estimate -figures {leak_price 0.25}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units kept apart in the names, not in the logic
set_keep_hierarchy -all -across

# Parameters of the top, such as LANES=6, from the environment
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}

read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
