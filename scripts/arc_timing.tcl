source flow/settings.tcl
source flow/eco_settings.tcl

set corner $::env(VIEW)
set sdc $::env(SDC)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $sdc]]}]
set layout_def $::env(DEF)
set parasitics $::env(PARASITICS)

# LAYOUT AND LIBRARIES
# One corner's Liberty alone, as in the model's own session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [lib_files [string toupper $corner]] { read_liberty $kit_dir/lib/[file tail $lib] }
read_def $layout_def

# PARASITICS AND CONSTRAINTS
# The port delays refer to the register that lies at the mean clock arrival when the constraints are
# read, so the parasitics go first, as in sign-off's run.
if {![file readable $parasitics]} { error "no SPEF file $parasitics" }
# The SPEF's own hierarchy divider, as sign-off reads it.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
report_parasitic_annotation
set clock_tree_built 1
read_sdc $sdc

# ARCS
# Each endpoint that sets a setup or hold figure of the model's session, at either edge.
set arcs {}
set figures [open $::env(FIGURES)]
foreach line [split [read $figures] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [llength $words] != 14} continue
    lassign $words pin - kind
    set endpoint [lindex $words end]
    if {$kind in {setup hold} && $endpoint ne "-"} { lappend arcs [list $pin $kind $endpoint] }
}
close $figures
set arcs [lsort -unique $arcs]
if {![llength $arcs]} { error "$::env(FIGURES) names no setup or hold endpoint" }

proc find_one {command name} {
    foreach pattern [list $name [string map {[ \\[ ] \\] * \\* ? \\?} $name]] {
        set found [$command -quiet $pattern]
        if {[llength $found] == 1 && [get_property $found full_name] eq $name} { return $found }
    }
    error "$name is not one object of $command"
}

# FIGURES
# A figure is what sign-off's slack gives for the port, counted as in scripts/check_views.py: the
# port's drive and data delay past the input delay, less the capture side's required time past its
# edge and uncertainty. The input delay and its register's latency drop out, so the figure holds
# whichever register the constraints took.
proc path_figure {text kind} {
    foreach name {external uncertainty arrival required slack} { set $name "" }
    set edges {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+clock \S+ \((rise|fall) edge\)$} $line -> - time]} {
            lappend edges $time
        } elseif {[regexp {^\s*\S+\s+(\S+) [\^v] input external delay$} $line -> time]} {
            set external $time
        } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock uncertainty$} $line -> delay]} {
            set uncertainty $delay
        } elseif {$arrival eq "" && [regexp {^\s*(\S+)\s+data arrival time$} $line -> time]} {
            set arrival $time
        } elseif {$required eq "" && [regexp {^\s*(\S+)\s+data required time$} $line -> time]} {
            set required $time
        } elseif {[regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)$} $line -> time]} {
            set slack $time
        }
    }
    if {[llength $edges] != 2 || "" in [list $external $uncertainty $arrival $required $slack]} {
        error "path report not understood:\n$text"
    }
    set capture [expr {$required - [lindex $edges 1] - $uncertainty}]
    set data [expr {$arrival - $external}]
    set figure [expr {$kind eq "setup" ? $data - $capture : $capture - $data}]
    return [list $slack $figure]
}

set out [open $::env(OUT) w]
puts $out "# corner $corner"
puts $out "# mode $mode $sdc"
puts $out "# def $layout_def [lindex [exec sha256sum $layout_def] 0]"
puts $out "# parasitics $parasitics [lindex [exec sha256sum $parasitics] 0]"
puts $out [join {pin kind mode clock endpoint slack_ps figure_ps} \t]
set timed 0
foreach arc $arcs {
    lassign $arc pin kind endpoint
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    with_output_to_variable text [list report_checks -from [find_one get_ports $pin] \
        -to [find_one get_pins $endpoint] -path_delay $delay -digits 6]
    # Both modes hold scan_en constant, so its arcs have no path.
    if {[string match "*No paths found*" $text]} continue
    if {![regexp {Startpoint: (\S+) \(input port clocked by (\S+)\)} $text -> start start_clock] || $start ne $pin} {
        error "the path to $endpoint starts elsewhere than at $pin:\n$text"
    }
    lassign [path_figure $text $kind] slack figure
    puts $out [join [list $pin $kind $mode $start_clock $endpoint [format %.3f $slack] [format %.3f $figure]] \t]
    incr timed
}
close $out
puts "$timed of [llength $arcs] arcs timed in $mode at $corner, written to $::env(OUT)"
