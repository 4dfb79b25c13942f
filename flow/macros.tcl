# Macro placement from the floorplan table
source flow/setup.tcl
read_db $results/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

# Macros by master, and window macros by direction, bank number and, where a bank has two, half (lo or hi)
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $window_master} {
        if {![regexp {fetch_(fwd|bwd)} $name -> direction] || ![regexp {bank\D{0,4}(\d)} $name -> number]} {
            error "window bank $name names no direction and bank number"
        }
        set half ""
        if {$bank_halves == 2 && ![regexp {_(lo|hi)$} $name -> half]} {
            error "window macro $name names no half"
        }
        dict set banks $direction$number$half $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        set source_buffer $inst
    } elseif {$master eq "fakeram7_128x64"} {
        set vector_store $inst
    }
}
if {[dict size $banks] != 8 * $bank_halves || ![info exists source_buffer] || ![info exists vector_store]} {
    error "expected [expr {8 * $bank_halves}] window macros, the source buffer and the vector store; found [dict keys $banks]"
}

# place_macro puts the pins on tracks, which can lift a macro a few nm over the core; one M4 pitch down
# keeps the pins on track and the macro inside.
proc place {inst x y orientation} {
    set block [$inst getBlock]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set over [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
    if {$over > 0} {
        lassign [$inst getLocation] lower_x lower_y
        $inst setPlacementStatus PLACED
        $inst setLocation $lower_x [expr {$lower_y - 48 * (($over + 47) / 48)}]
    }
    $inst setPlacementStatus LOCKED
}

# Window banks
# Each group is two pairs whose pins face across a pin channel; the pairs stand back to back, one halo apart.
# Where a bank is two macros (release 1.5), its low and high halves face each other across the pin channel
# instead, and the banks stand one halo apart. The backward group mirrors the forward one about the middle of the
# die.
set first [lindex [dict values $banks] 0]
set bank_width [expr {[[$first getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$first getMaster] getHeight] / double($dbu)}]
set bank_y [expr {$core_top - $bank_height}]
set x [expr {$core_left + $west_end}]
if {$bank_halves == 2} {
    set order {}
    foreach number {0 1 2 3} {
        lappend order ${number}lo MY $pin_channel ${number}hi R0 [expr {$number < 3 ? 2 * $macro_halo : 0}]
    }
} else {
    set order [list 0 MY $pin_channel 1 R0 [expr {2 * $macro_halo}] 2 MY $pin_channel 3 R0 0]
}
foreach {number orientation gap} $order {
    place [dict get $banks fwd$number] $x $bank_y $orientation
    set mirrored [expr {2 * $die_middle - $x - $bank_width}]
    place [dict get $banks bwd$number] $mirrored $bank_y [expr {$orientation eq "MY" ? "R0" : "MY"}]
    set x [expr {$x + $bank_width + $gap}]
}

if {$macro_layout eq "row"} {
    # Source buffer and vector store under their input pins, pins facing the middle
    foreach inst [list $source_buffer $vector_store] side {-1 1} orientation {MY R0} {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {$die_middle + $side * $center_macro_offset - $width / 2.0}]
        place $inst $x [expr {$core_top - $height}] $orientation
    }
} else {
    # Source buffer and vector store beside the middles of the source and vector pin groups on the west edge,
    # store_inset um into the core, pins facing east; the vector store stands clear of the source buffer's halo.
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set ports {}
    foreach base {src_ mvin_} {
        dict set ports $base [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] "^$base"]]
    }
    set row_length [expr {$side_pin_pitch * ([dict get $ports src_] + [dict get $ports mvin_]) + $pin_group_gap}]
    set row_start [expr {$side_pin_height * $die_height - $row_length / 2.0}]
    set source_middle [expr {$row_start + $side_pin_pitch * [dict get $ports src_] / 2.0}]
    set vector_middle [expr {$row_start + $row_length - $side_pin_pitch * [dict get $ports mvin_] / 2.0}]
    set x [expr {$core_left + $store_inset}]
    set height [expr {[[$source_buffer getMaster] getHeight] / double($dbu)}]
    set source_y [expr {$source_middle - $height / 2.0}]
    place $source_buffer $x $source_y MY
    set vector_y [expr {max($vector_middle - [[$vector_store getMaster] getHeight] / double($dbu) / 2.0,
                            $source_y + $height + 2 * $macro_halo)}]
    place $vector_store $x $vector_y MY
}

# Halos
# The placer does not read halos, so each halo is also a placement blockage.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

write_db $results/4_macros.odb
write_def $results/4_macros.def
