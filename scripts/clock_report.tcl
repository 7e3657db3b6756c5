source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set clock_tree_built 1
open_design $stage
set_propagated_clock [all_clocks]
if {[regexp {^(8|9)_} $stage]} {
    extract_for_timing $stage
} else {
    estimate_parasitics -placement
}
set report [open $report_dir/clock.txt w]
set failures {}
set clock_window 30                          ;# ps, the plan's bound for a macro against the flops that feed it

# Arrivals are read as the latest at SS and the earliest at FF, in ps.
proc arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc clock_pin_of {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^fakeregfile} $master]} { return [get_pins -of_objects $cell -filter "name == rclk"] }
    return [get_pins -of_objects $cell -filter "name == CLK"]
}

# INSERTION DELAY
puts $report "Clock tree of $stage, arrivals in ps (latest at SS, earliest at FF)"
puts $report ""
puts $report [format "%-8s %9s %9s %9s %9s %9s %9s %9s" clock registers ss_min ss_mean ss_max ff_min ff_mean ff_max]
set flops [get_cells -filter "ref_name =~ SDF*" *]
set register_pins [dict create]
set mean_of [dict create]
foreach clock {clk cfg_clk} {
    set late {}
    set early {}
    foreach cell $flops {
        set pin [clock_pin_of $cell]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        lassign [arrivals $pin] ss ff
        dict set register_pins $clock [get_full_name $pin] [list $ss $ff]
        lappend late $ss
        lappend early $ff
    }
    dict set mean_of $clock [list [mean $late] [mean $early]]
    puts $report [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $late] \
        [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early]]
}

# SINKS
# Every register and macro clock pin, for a comparison sink by sink with another layout.
set rows {}
foreach clock {clk cfg_clk} {
    dict for {pin times} [dict get $register_pins $clock] { lappend rows [list $pin {*}$times] }
}
foreach macro [get_cells -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $macro -filter "name == rclk || name == wclk"] {
        lappend rows [list [get_full_name $pin] {*}[arrivals $pin]]
    }
}
set sinks [open $report_dir/clock_sinks.txt w]
puts $sinks "Clock pins of $stage, arrivals in ps (latest at SS, earliest at FF)"
foreach row [lsort -index 0 $rows] { puts $sinks [format "%s %.2f %.2f" {*}$row] }
close $sinks

# PORT REGISTERS
# Registers and macros on a path from or to a functional port, against their clock's mean over all
# registers. scan_en reaches every flop, so the scan ports are left out. Clock gates stand above the
# leaves by design and are left out, as from the mean. This is a figure only, and sign-off judges it.
proc further {a b} { expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? 1 : -1} }

puts $report ""
puts $report "Registers on functional port paths against the mean arrival of their clock"
puts $report [format "%-8s %9s %14s %14s" clock registers ss_spread ff_spread]
set port_cells [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk} || [string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        set cell [get_cells -of_objects $pin]
        if {![llength $cell]} continue
        dict set port_cells [get_full_name $cell] $cell
    }
}
foreach clock {clk cfg_clk} {
    lassign [dict get $mean_of $clock] ss_mean ff_mean
    set offsets {}
    dict for {name cell} $port_cells {
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set pin [clock_pin_of $cell]
        if {![llength $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        lassign [arrivals $pin] ss ff
        lappend offsets [list $name [expr {$ss - $ss_mean}] [expr {$ff - $ff_mean}]]
    }
    if {![llength $offsets]} continue
    set ss_off [lmap entry $offsets { lindex $entry 1 }]
    set ff_off [lmap entry $offsets { lindex $entry 2 }]
    puts $report [format "%-8s %9d %6.1f..%-6.1f %6.1f..%-6.1f" $clock [llength $offsets] \
        [tcl::mathfunc::min {*}$ss_off] [tcl::mathfunc::max {*}$ss_off] \
        [tcl::mathfunc::min {*}$ff_off] [tcl::mathfunc::max {*}$ff_off]]
    foreach entry [lrange [lsort -command further $offsets] 0 2] {
        puts $report [format "    furthest: %s %+.1f %+.1f" {*}$entry]
    }
}

# MACROS
# Each macro's clock against the mean of the registers that feed its inputs.
puts $report ""
puts $report "Macro clocks against the registers that feed them (window $clock_window ps, positive: macro earlier)"
puts $report [format "%-44s %9s %9s %9s %9s" macro feeders ss_lead ff_lead buffer]
foreach macro [get_cells -filter "ref_name =~ fakeregfile*" *] {
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != rclk && name != wclk"]
    set feeders {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[llength $cell] && [string match SDF* [get_property $cell ref_name]]} { lappend feeders [clock_pin_of $cell] }
    }
    set feeders [lsort -unique $feeders]
    lassign [arrivals [clock_pin_of $macro]] macro_ss macro_ff
    set ss_lead [expr {[mean [lmap pin $feeders { get_property $pin arrival_max_rise }]] - $macro_ss}]
    set ff_lead [expr {[mean [lmap pin $feeders { get_property $pin arrival_min_rise }]] - $macro_ff}]
    set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [clock_pin_of $macro]] -filter "direction == output"]] 0]
    puts $report [format "%-44s %9d %9.1f %9.1f %9s" [get_full_name $macro] [llength $feeders] $ss_lead $ff_lead \
        [get_property $driver ref_name]]
    if {abs($ss_lead) > $clock_window || abs($ff_lead) > $clock_window} {
        lappend failures "[get_full_name $macro] is clocked [format %.1f $ss_lead] ps (SS), [format %.1f $ff_lead] ps (FF) off its feeding registers"
    }
}

# HOLD BUFFERS
# Hold repair names its cells hold*, whether it takes buffers or the kit's delay cells.
set hold_buffers [llength [get_cells hold*]]
puts $report ""
puts $report "Hold buffers: $hold_buffers"

puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "FAILED: [llength $failures] clock checks" : "PASSED: every clock check"}]
close $report
if {[llength $failures]} { error "[llength $failures] clock checks failed" }
