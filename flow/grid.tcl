# Taps and power grid
source flow/setup.tcl
read_db $results/5_pins.odb

# Taps
# Rows are cut one halo around each macro; the 20 um pin channels keep rows long enough for taps.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channel taps
# Where each bank is two macros facing each other across a 12 um channel, the rows between the halos are 8 um
# long, and the tapping above leaves them bare. One tap goes at the west end of every such row piece, so that the
# read register, the hold buffers, the early clock buffer and the spares there lie within reach of a tap (design
# review R34).
if {$channel_taps} {
    set block [ord::get_db_block]
    set tap [[ord::get_db] findMaster $tap_master]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set channels {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $window_master && [regexp {^(.*)_lo$} [$inst getName] -> bank]} {
            set high [[$block findInst ${bank}_hi] getBBox]
            set box [$inst getBBox]
            set west [expr {min([$box xMax], [$high xMax])}]
            set east [expr {max([$box xMin], [$high xMin])}]
            lappend channels [list [expr {$west + $halo}] [expr {$east - $halo}] [expr {[$box yMin] - $halo}]]
        }
    }
    # Taps by row
    set taps {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap} {
            set cell [$inst getBBox]
            dict lappend taps [$cell yMin] [list [$cell xMin] [$cell xMax]]
        }
    }
    set placed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach channel $channels {
            lassign $channel west east bottom
            if {[$box xMin] < $west || [$box xMax] > $east || [$box yMax] <= $bottom} continue
            set tapped 0
            if {[dict exists $taps [$box yMin]]} {
                foreach span [dict get $taps [$box yMin]] {
                    lassign $span left right
                    if {$left >= [$box xMin] && $right <= [$box xMax]} {
                        set tapped 1
                        break
                    }
                }
            }
            if {$tapped} continue
            set inst [odb::dbInst_create $block $tap CHANNEL_TAP_$placed]
            $inst setOrient [$row getOrient]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus FIXED
            incr placed
        }
    }
    puts "channel taps: $placed in [llength $channels] pin channels"
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, straps on M5, M6 and M7; the M7 straps are the supply pins that the top joins from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own M6-M7 cuts stand 34 nm apart, under the 45 nm that the kit's via spacing rule asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grids
# The SRAMs carry their supplies on M4; the core's M5 straps cross them and join them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results/6_grid.odb
write_def $results/6_grid.def
