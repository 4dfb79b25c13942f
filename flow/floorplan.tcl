# Floorplan: die, rows and tracks
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design mataura_imd
read_sdc $func_sdc

# Outline against the netlist
# The cells grow by scan, repair and the clock tree before routing, so the core is sized for the synthesized
# area times cell_growth at target_utilization of the core less the macros. The chosen outline is either
# that size at aspect_ratio, or the fixed rows and sites of the configuration.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sized_core [expr {$macro_area + $cell_area * $cell_growth / $target_utilization}]
set sized_width [expr {sqrt($sized_core * $aspect_ratio)}]
if {$outline eq "sized"} {
    set core_rows [expr {int(ceil($sized_width / $aspect_ratio / 0.27))}]
    set core_sites [expr {int(ceil($sized_width / 0.054))}]
}

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
tool_step after_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $reports/outline.rpt w]
puts $report [format "synthesized cell area       %9.1f um2" $cell_area]
puts $report [format "macro area                  %9.1f um2" $macro_area]
puts $report [format "core sized for x%.2f at %.0f%%  %9.1f x %.1f um" $cell_growth [expr {100 * $target_utilization}] $sized_width [expr {$sized_width / $aspect_ratio}]]
puts $report [format "chosen die (%s)          %9.3f x %.3f um" $outline [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "chosen core                 %9.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization, synthesized    %9.1f %%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "utilization, x%.2f           %9.1f %%" $cell_growth [expr {100 * $cell_area * $cell_growth / ($core_area - $macro_area)}]]
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
