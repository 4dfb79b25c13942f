# Placed design: constraints, macros and supplies
source flow/setup.tcl
read_db $results/8_place.odb
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints and other timing setup faults
check_setup -verbose > $reports/check_placed_setup.rpt
if {[file size $reports/check_placed_setup.rpt] > 0} {
    lappend failures "timing setup: see check_placed_setup.rpt"
}

# Macros inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 10} {
    lappend failures "expected 10 macros, found [llength $macros]"
}

# Supply pins on their nets
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins on no net"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "PLACED CHECK FAIL"
    exit 1
}
puts "PLACED CHECK PASS [llength $macros] macros"
