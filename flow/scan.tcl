# Scan flops: each plain flop becomes its muxed-scan twin
source flow/setup.tcl
read_db $results/2_floorplan.odb

# The kit maps no scan flops, so DFFHQNxN becomes SDFHxN by hand. Both store the inverse of D on QN, so the
# function holds; in shift SDFH takes the inverse of SI, so the chains invert at every stage. Flops with an
# asynchronous reset (DFFASRHQN, the core reset synchronizer) have no scan twin and stay outside the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)(_ASAP7_75t_\w+)$} $name -> edge size suffix]} continue
    set scan_master [$db findMaster SDF$edge$size$suffix]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

write_db $results/3_scan.odb
write_def $results/3_scan.def
