source flow/common.tcl
set failures {}

# NAMES THAT MATCH NOTHING
# The timer only warns when a constraint names no object, so the getters note each pattern that
# matches nothing, even where others in the same call match.
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $getter ${getter}_any
    proc $getter {args} [format {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [%s_any {*}$options -quiet $pattern]]} { lappend ::unmatched "%s $pattern" }
            }
        }
        return [%s_any {*}$args]
    } $getter $getter $getter]
}

# CONSTRAINTS IN EVERY MODE
# Each mode file is read into a session of its own, so no mode's constraints hide another's gaps.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $flow_sdc}]
set unmatched {}
open_design 4_gplace $sdc_file
if {[llength $unmatched]} {
    lappend failures "$sdc_file: [llength $unmatched] constraints match nothing: [lrange $unmatched 0 4]"
}
check_setup -verbose > $report_dir/check_setup_[file rootname [file tail $sdc_file]].txt
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "$sdc_file: check_setup finds unconstrained endpoints, unclocked registers or loops"
}
if {![check_setup -no_input_delay -no_output_delay]} {
    lappend failures "$sdc_file: ports without a delay"
}
report_checks -unconstrained -format end -group_path_count 1000 > $report_dir/unconstrained_[file rootname [file tail $sdc_file]].txt

# PLACEMENT AND SUPPLIES
if {[catch { check_placement -verbose } message]} { lappend failures "check_placement: $message" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message] || !$message} { lappend failures "check_power_grid $net: $message" }
}
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins on no net" }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] layout checks failed for $sdc_file" }
puts "PASS layout checks for $sdc_file"
