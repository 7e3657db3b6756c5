source flow/common.tcl
set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set out_file $::env(OUT)
set clock_tree_built 1
open_design $stage
set_propagated_clock [all_clocks]

# The port budgets count from the register that the constraints took at the mean clock arrival when
# they were read. Sign-off's run may take another one, which moves every port path.
foreach clock {clk cfg_clk} {
    set reference [dict get [lrange [at_mean_arrival $clock] 2 end] -reference_pin]
    puts "$clock port reference: [get_full_name $reference]"
}

# PARASITICS
# A value with "=" names one SPEF file per corner (ss=PATH ff=PATH), and both corners must be named.
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        set files [dict create]
        if {[string first = $parasitics] < 0} {
            dict set files {} $parasitics
        } else {
            foreach entry $parasitics {
                if {![regexp {^(\w+)=(.+)$} $entry -> corner file]} { error "PARASITICS entry $entry is not CORNER=PATH" }
                dict set files $corner $file
            }
            foreach corner {ss ff} {
                if {![dict exists $files $corner]} { error "PARASITICS names no SPEF file for corner $corner" }
            }
        }
        dict for {corner file} $files {
            if {![file readable $file]} { error "no SPEF file $file" }
            if {$corner eq ""} { read_spef $file } else { read_spef -corner $corner $file }
        }
        report_parasitic_annotation
    }
}

# ENDPOINT CLASSES
proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return port }
    # The macros' Liberty marks them as memories, which the timer does not count as macros.
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return macro }
    return [regsub {^.*/} $name {}]
}

# WORST SLACK BY ENDPOINT
# Paths are found one per endpoint and group. An endpoint in several groups, such as a register under
# a crossing bound, keeps its worst slack.
set checks {setup_ss {max ss} hold_ff {min ff} hold_ss {min ss}}
set slacks [dict create]
set kinds [dict create]
foreach {check selection} $checks {
    lassign $selection delay corner
    set start [clock milliseconds]
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $check paths found" }
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set pin [get_full_name $endpoint]
        if {![dict exists $kinds $pin]} { dict set kinds $pin [endpoint_kind $endpoint] }
        set slack [expr {[$end slack] * 1e12}]                 ;# seconds to ps
        if {![dict exists $slacks $pin $check] || $slack < [dict get $slacks $pin $check]} {
            dict set slacks $pin $check $slack
        }
    }
    puts [format "%s: %d paths in %.1f s" $check [llength $ends] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# TABLE
set table [open $out_file w]
puts $table "# stage $stage, parasitics $parasitics"
puts $table [join [concat endpoint kind [dict keys $checks]] \t]
foreach pin [lsort [dict keys $slacks]] {
    set row [list $pin [dict get $kinds $pin]]
    foreach check [dict keys $checks] {
        lappend row [expr {[dict exists $slacks $pin $check] ? [format %.2f [dict get $slacks $pin $check]] : "-"}]
    }
    puts $table [join $row \t]
}
close $table
puts "[dict size $slacks] endpoints written to $out_file"
