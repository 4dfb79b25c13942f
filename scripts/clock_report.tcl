# Clock arrivals at the registers, the port registers and the SRAMs, at each corner
# The layout is the .odb named by CLOCK_LAYOUT; routed layouts are extracted, others estimated from placement.
source flow/corners.tcl
read_db $::env(CLOCK_LAYOUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
if {[[$block findNet clk] getWire] ne "NULL"} {
    set parasitics "extracted"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/clock_report.spef
    read_spef $reports/clock_report.spef
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# Registers behind a clock gate
proc clock_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads [string map {\\ ""} [$inst getName]]
            }
        }
    }
    return $loads
}
set gated {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach name [clock_loads [[$inst findITerm GCLK] getNet]] { dict set gated $name 1 }
    }
}

# Early and late arrival of the rising edge at a clock pin, and their middle
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Port registers by interface
set interfaces {
    wfill {wfill_valid wfill_data[*] wfill_ready}
    src {src_valid src_data[*] src_ready}
    mvin {mvin_valid mvin_data[*] mvin_ready}
    dec {dec_ready dec_valid dec_data[*]}
    ahb {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}
    scan {scan_en scan_in[*] scan_out[*]}
}
set port_registers {}
dict for {interface patterns} $interfaces {
    set names {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name ne "" && $name ni $names} { lappend names $name }
        }
    }
    dict set port_registers $interface $names
}

set report [open $reports/clock.rpt w]
proc out {text} {
    upvar report report
    puts $report $text
    puts $text
}
out "Clock arrivals ($parasitics), ps: the middle of early and late, derates in"

foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach corner {slow fast} {
        set latency {}
        foreach pin $pins {
            set cell [get_full_name [get_cells -of_objects $pin]]
            set master [[[$block findInst $cell] getMaster] getName]
            if {[regexp {^(ICG|fake)} $master]} continue
            set times [arrival $pin $clock $corner]
            if {[llength $times]} { dict set latency $cell [lindex $times 2] }
        }
        lassign [statistics [dict values $latency]] least mean most
        out ""
        out [format "%s at %s: %d registers, insertion %.1f mean (%.1f to %.1f), skew %.1f" $clock $corner \
            [dict size $latency] $mean $least $most [expr {$most - $least}]]

        set behind {}
        set free {}
        dict for {cell time} $latency {
            if {[dict exists $gated $cell]} { lappend behind $time } else { lappend free $time }
        }
        foreach group {free behind} label {"free-running" "behind clock gates"} {
            set values [set $group]
            if {![llength $values]} continue
            lassign [statistics $values] least middle most
            out [format "  %-22s %6d  mean %6.1f  %6.1f to %6.1f" $label [llength $values] $middle $least $most]
        }

        out [format "  %-22s %6s  %6s  %6s  %s" "port registers" count least most "farthest from mean (limit $bar)"]
        dict for {interface names} $port_registers {
            set times [lmap name $names { expr {[dict exists $latency $name] ? [dict get $latency $name] : [continue]} }]
            if {![llength $times]} continue
            lassign [statistics $times] least middle most
            out [format "  %-22s %6d  %6.1f  %6.1f  %6.1f" $interface [llength $times] $least $most \
                [expr {max($most - $mean, $mean - $least)}]]
        }

        if {$clock ne "clk"} continue
        out [format "  %-22s %6s  %6s  %6s  %s" "SRAM clock pins" "" early late "middle less register mean"]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![regexp {^[rw]?clk$} $name]} continue
                lassign [arrival [get_pins [$inst getName]/$name] $clock $corner] early late middle
                out [format "  %-22s %6s  %6.1f  %6.1f  %+6.1f" [string map {.u_ram "" u_fetch_ "" .u_ram_src ""} [$inst getName]]/$name "" \
                    $early $late [expr {$middle - $mean}]]
            }
        }
    }
}
close $report
