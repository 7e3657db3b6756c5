source flow/common.tcl
open_design 4_gplace
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# A repair buffer of global placement that is an input's only load makes buffer_ports pass that input
# by, and setup repair may later remove it, which leaves the port unbuffered. Such buffers go first.
set placement_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match rebuffer* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend placement_port_buffers [$inst getName]
    }
}
if {[llength $placement_port_buffers]} {
    puts "Repair buffers removed ahead of the port buffers: $placement_port_buffers"
    remove_buffers {*}$placement_port_buffers
}

# The fan-out limit is what gives scan_en its buffer tree.
buffer_ports
set_max_fanout $scan_enable_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold waits for the clock tree, since ideal clocks say nothing of the skew that decides it.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# REPORTS
report_stage place

report_groups place
report_design_area

# CELL COUNT
# Placed cells leave out taps and fill.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP}} continue
    incr placed
}
set counts [open $build_dir/cell_counts.txt w]
set synthesized [open [file dirname $::env(NETLIST)]/cell_count.txt]
puts -nonewline $counts [read $synthesized]
close $synthesized
puts $counts "placed $placed"
close $counts

save_stage 5_place
