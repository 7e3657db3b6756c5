source flow/settings.tcl
source flow/eco_settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

# LAYOUT ON THE UPDATED KIT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [lib_files $corner] { read_liberty $kit_dir/lib/[file tail $lib] }
read_def $::env(LAYOUT_DEF)

# The port budgets count from the mean clock arrival, which needs the wires, and set_load in the SDC is
# timed wrongly until the SPEF is read again, so the SPEF is read on both sides of the SDC.
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PATHS OF THE CHANGE
set response [get_pins -of_objects [get_cells {rsp_taken* rsp_override* rsp_weak*}] -filter "name == D"]
set read_data {}
foreach pin [get_pins -of_objects [get_cells {u_regs.reg_rdata*}] -filter "name == D"] {
    if {[regexp {reg_rdata\\?\[[89]\\?\]} [get_full_name $pin]]} { lappend read_data $pin }
}
if {[llength $response] != 5 || [llength $read_data] != 2} { error "response or read data ends not found" }
set groups [dict create \
    all {} \
    response [list -to $response] \
    sum_to_response [list -from [get_cells {u_sum.sum_high* s4_*}] -to $response] \
    mode_to_response [list -from [get_cells {u_regs.core_ctrl*}] -to $response] \
    read_data [list -to $read_data]]

proc worst {kind selection} {
    set ends [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$selection]
    if {![llength $ends]} { return none }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

set handle [open $report w]
dict for {group selection} $groups {
    puts $handle "setup_$group [worst max $selection]"
    puts $handle "hold_$group [worst min $selection]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $report]_drv.txt
set drv [open [file rootname $report]_drv.txt]
puts $handle "drv_violations [regexp -all {VIOLATED} [read $drv]]"
close $drv
close $handle

set paths [file rootname $report]_paths.txt
file delete $paths
foreach kind {max min} {
    report_checks -path_delay $kind -to $response -group_path_count 5 -fields {slew cap fanout} >> $paths
    report_checks -path_delay $kind -to $read_data -group_path_count 2 -fields {slew cap fanout} >> $paths
}
