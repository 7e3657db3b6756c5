source flow/common.tcl
open_design 4_gplace
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# The fan-out limit is what gives scan_en its buffer tree.
buffer_ports
set_max_fanout $scan_enable_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# REPORTS
report_stage place

# Worst setup path of each group the macro arrangement moves.
set timing [open $report_dir/place_timing.txt a]
set groups [dict create \
    index [list -to [get_pins -hierarchical {gen_table*/raddr_in* gen_table*/ren_in}]] \
    lane [list -through [get_pins -hierarchical gen_table*/rdata_out*]] \
    sum [list -to [get_pins -hierarchical u_sum.sum*/D]] \
    checkpoint [list -to [concat [get_pins -hierarchical u_queue.staging*/D] [get_pins -hierarchical u_queue.gen_checkpoint*/wdata_in*]]]]
dict for {group selection} $groups {
    if {![llength [lindex $selection 1]]} { error "no pins for the $group paths" }
    set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack {*}$selection]
    puts $timing [format "%s_wns_ss_ps %.1f" $group [get_property [lindex $ends 0] slack]]
}
close $timing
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
