source flow/common.tcl
open_design 2_grid

# SCAN SWAP
# Each flop is rebuilt as its scan twin under the same name, so names still match the RTL.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [lmap inst [$block getInsts] {
    if {![dict exists $scan_master_map [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst $flops {
    set master [[ord::get_db] findMaster [dict get $scan_master_map [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets [dict create]
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {term net} $nets { [$flop findITerm $term] connect $net }
    [$flop findITerm SE] connect $scan_enable
}
global_connect

set plain [lmap inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
puts "Scan swap: [llength $flops] flops"

save_stage 3_scan
