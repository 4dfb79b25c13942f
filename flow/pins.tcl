# Pins at fixed places, so that every revision of the netlist gets the same ones
source flow/setup.tcl
read_db $results/4_macros.odb

suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports of each group in order: the bases as listed, bus bits by rising index
proc group_ports {block bases} {
    set ports {}
    foreach base $bases {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^$base\(\\\[(\\d+)\\\]\)?\$" [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} { error "no port $base" }
        foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
    }
    return $ports
}

# Length of a row of groups
proc row_length {groups pitch group_gap} {
    set length [expr {$group_gap * ([llength $groups] - 1)}]
    foreach group $groups { set length [expr {$length + $pitch * [llength $group]}] }
    return $length
}

# Places groups in a row along one edge, centred on middle, a track pitch apart and group_gap between groups.
# The positions depend on the port lists alone.
proc place_row {groups edge layer middle pitch group_gap} {
    upvar die_width die_width die_height die_height
    set length [expr {$group_gap * ([llength $groups] - 1)}]
    foreach group $groups { set length [expr {$length + $pitch * [llength $group]}] }
    set at [expr {$middle - $length / 2.0 + $pitch / 2.0}]
    foreach group $groups {
        foreach port $group {
            set track [expr {0.012 + 0.048 * round(($at - 0.012) / 0.048)}]
            switch $edge {
                north { set location [list $track $die_height] }
                south { set location [list $track 0.0] }
                west { set location [list 0.0 $track] }
                east { set location [list $die_width $track] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            set at [expr {$at + $pitch}]
        }
        set at [expr {$at + $group_gap - $pitch}]
    }
}

if {$slot ne "contrib"} {
    # North: data inputs over the centre, window fill in the middle
    set source [group_ports $block {src_valid src_data src_ready}]
    set fill [group_ports $block {wfill_valid wfill_data wfill_ready}]
    set vectors [group_ports $block {mvin_valid mvin_data mvin_ready}]
    place_row [list $source $fill $vectors] north $edge_pin_layer [expr {$die_width / 2.0}] $edge_pin_pitch $pin_group_gap

    # South: decision under the centre
    set decision [group_ports $block {dec_valid dec_data dec_ready}]
    place_row [list $decision] south $edge_pin_layer [expr {$die_width / 2.0}] $edge_pin_pitch $pin_group_gap

    # West, bottom to top: scan, core reset and clock, AHB clock, AHB
    set scan [group_ports $block {scan_out scan_in scan_en}]
    set ahb [group_ports $block {hresp hreadyout hrdata hwdata hready hsize hwrite htrans haddr hsel hresetn}]
    place_row [list $scan rst_n clk hclk $ahb] west $west_pin_layer [expr {$die_height / 2.0}] $west_pin_pitch $pin_group_gap

} else {
    # The derivative's edges (plan, section Release 1.4): window fill over the north middle; source pixels and
    # vectors on the west edge and decisions on the east edge, each row centred at side_pin_height of the die's
    # height; on the south edge clk at the middle, scan and the core reset to its west, hclk and AHB to its east.
    set fill [group_ports $block {wfill_valid wfill_data wfill_ready}]
    place_row [list $fill] north $edge_pin_layer [expr {$die_width / 2.0}] $edge_pin_pitch $pin_group_gap

    set source [group_ports $block {src_valid src_data src_ready}]
    set vectors [group_ports $block {mvin_valid mvin_data mvin_ready}]
    set side_middle [expr {$side_pin_height * $die_height}]
    place_row [list $source $vectors] west $side_pin_layer $side_middle $side_pin_pitch $pin_group_gap
    set decision [group_ports $block {dec_valid dec_data dec_ready}]
    place_row [list $decision] east $side_pin_layer $side_middle $side_pin_pitch $pin_group_gap

    set scan [group_ports $block {scan_out scan_in scan_en}]
    set ahb [group_ports $block {hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp}]
    set middle [expr {$die_width / 2.0}]
    set west_groups [list $scan rst_n]
    set east_groups [list hclk $ahb]
    place_row [list clk] south $edge_pin_layer $middle $edge_pin_pitch $pin_group_gap
    place_row $west_groups south $edge_pin_layer \
        [expr {$middle - $pin_group_gap - [row_length $west_groups $edge_pin_pitch $pin_group_gap] / 2.0}] \
        $edge_pin_pitch $pin_group_gap
    place_row $east_groups south $edge_pin_layer \
        [expr {$middle + $pin_group_gap + [row_length $east_groups $edge_pin_pitch $pin_group_gap] / 2.0}] \
        $edge_pin_pitch $pin_group_gap
}

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "port [$bterm getName] has no place"
    }
}

write_db $results/5_pins.odb
write_def $results/5_pins.def
