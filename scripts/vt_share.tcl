#!/usr/bin/env tclsh
# Threshold mix of the standard cells in a DEF, held to the specification's SLVT ceiling
set limit 0.35
lassign $argv path
set def [open $path r]

# Cells by flavor
# Taps, fill and decap carry no logic and are left out of the count.
set counts [dict create R 0 L 0 SL 0]
set inside 0
while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr counts $flavor }
}
close $def

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "VT SHARE FAIL  no standard cells in $path"
    exit 1
}
foreach {flavor name} {R RVT L LVT SL SLVT} {
    puts [format "%-5s %6d cells  %5.1f%%" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "VT SHARE %s  SLVT %.1f%% of %d cells (limit %.0f%%)" $verdict [expr {100 * $share}] $total [expr {100 * $limit}]]
exit [expr {$verdict ne "PASS"}]
