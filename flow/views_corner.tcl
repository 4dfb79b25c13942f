# Kit views at one corner, named by VIEWS_CORNER (SS, TT or FF)
source flow/config.tcl
source flow/hooks.tcl
set_thread_count $threads

set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach vt $vt_flavors {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The SRAMs have one typical view for every corner, derated by the constraints.
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set views $::env(VIEWS_DIR)
