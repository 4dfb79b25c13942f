#!/usr/bin/env tclsh
# A top that holds the block as one instance of its Liberty model, with the same port names:
# block_wrapper.tcl MODEL.lib > wrapper.v

set handle [open [lindex $argv 0]]
set text [read $handle]
close $handle

# Ports and bus widths of the model's cell, in the order of the file
set order {}
set cell ""
set port ""
foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")\[]+)(?:\[(\d+)\])?"?\s*\)} $line -> port bit]} {
        if {![info exists width($port)]} {
            lappend order $port
            set width($port) -1
        }
        if {$bit ne "" && $bit + 1 > $width($port)} { set width($port) [expr {$bit + 1}] }
        continue
    }
    if {$port ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        set kind($port) $direction
        set port ""
    }
}
if {$cell eq "" || ![llength $order]} {
    error "no cell with pins in [lindex $argv 0]"
}

puts "module ${cell}_top ([join $order {, }]);"
foreach port $order {
    set range [expr {$width($port) > 0 ? "\[[expr {$width($port) - 1}]:0\] " : ""}]
    puts "  $kind($port) $range$port;"
}
puts ""
puts "  $cell u_block ([join [lmap port $order { string cat ".$port" "($port)" }] {, }]);"
puts "endmodule"
