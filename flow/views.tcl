source flow/settings.tcl
source flow/eco_settings.tcl

set top $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

# LIBRARIES
# A timing model is written with its own corner's Liberty alone. With both corners loaded, the fast
# model takes the slow clock-to-output, which hides hold misses at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {$view ne "abstract"} {
    define_corners $view
    foreach lib [lib_files [string toupper $view]] { read_liberty -corner $view $kit_dir/lib/[file tail $lib] }
}
read_db $::env(LAYOUT_DB)

if {$view eq "abstract"} {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

    # NETLISTS
    # Taps and fill carry no logic and have no timing model, so they are left out.
    set physical_cells [concat [list $tap_master] $fill_cells]
    write_verilog -remove_cells $physical_cells $views_dir/$top.v
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${top}_power.v
} else {
    set clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]

    # TIMER SETTINGS
    source flow/options.tcl
    eval [tool_options signoff_timing]

    # PARASITICS
    # The layout is extracted once, outside this session (tools/README.rst says why), and every
    # corner reads that file, which make hands on as the corner's view.
    read_spef $views_dir/${top}_extracted.spef

    # TIMING MODEL
    write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib

    # FIGURES
    # The block's own timing at each port, which scripts/check_views.py compares with the model. A setup
    # figure is the data delay from the port to its register less the clock latency there plus the setup
    # time, and a hold figure the latency less the early data delay plus the hold time. The drive is the
    # driving cell's delay into the port's own load, which the figure and the model leave out. The last
    # column tells whether the path passes a macro, whose typical view stands in at every corner.
    file mkdir $views_dir/reports
    set figures [open $views_dir/reports/figures_$view.txt w]
    set columns "%-24s %-8s %-13s %-5s %13s %11s %8s %9s %9s %10s %9s %10s %5s %s"
    puts $figures [format $columns "# pin" clock kind edge clock_slew_ps pin_slew_ps drive_ps load_ff data_ps \
        latency_ps check_ps figure_ps macro endpoint]
    proc write_figure {pin clock kind edge clock_slew pin_slew drive load data latency check figure macro {endpoint -}} {
        set values [lmap value [list $clock_slew $pin_slew $drive $load $data $latency $check $figure] {
            if {$value eq "-"} { string cat - } else { format %.3f $value }
        }]
        puts $::figures [format $::columns $pin $clock $kind $edge {*}$values $macro $endpoint]
    }

    proc point {path section index key} {
        set value [dict get [lindex [dict get $path $section] $index] $key]
        expr {$value * ($key eq "capacitance" ? 1e15 : 1e12)}
    }

    # The JSON report rounds to four digits, which leaves 1 ps on a 2 ns arrival, so the data delay is
    # taken from find_timing_paths where it picks the same path. The report's margin comes off the
    # capturing clock's arrival, so a hold time is the margin negated.
    proc worst_path {args} {
        with_output_to_variable text [list report_checks {*}$args -format json]
        regsub -all {\s+} $text { } text
        if {![regexp {"source_clock": "([^"]*)".*"target_clock": "([^"]*)"} $text -> source target]} { return {} }
        regexp {"endpoint": "([^"]*)"} $text -> endpoint
        set path [dict create source_clock $source target_clock $target macro no endpoint $endpoint]
        foreach section {source_clock_path source_path target_clock_path} {
            set points {}
            if {[regexp "\"$section\": \\\[(.*?)\\\]," $text -> body]} {
                foreach point [regexp -all -inline {\{[^{}]*\}} $body] {
                    set fields {}
                    foreach {- key value} [regexp -all -inline {"(\w+)": ("[^"]*"|[-+.0-9eE]+)} $point] {
                        dict set fields $key [string trim $value \"]
                    }
                    lappend points $fields
                    if {$section eq "source_path" && [dict get $fields cell] in $::macro_masters} {
                        dict set path macro yes
                    }
                }
            }
            dict set path $section $points
        }
        foreach key {data_arrival_time margin} {
            regexp "\"$key\": (\[-+.0-9eE\]+)" $text -> value
            dict set path $key [expr {$value * 1e12}]
        }
        dict set path data [expr {[dict get $path data_arrival_time] - [point $path source_path 0 arrival]}]
        set end [lindex [find_timing_paths {*}$args] 0]
        set points [get_property $end points]
        if {[get_full_name [get_property $end endpoint]] eq $endpoint} {
            dict set path data [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
        }
        return $path
    }

    # The JSON report has no line for the input delay, so the drive is read from the port's line of the
    # text report of the same path.
    proc port_drive {pin args} {
        with_output_to_variable text [list report_checks {*}$args -digits 6]
        foreach line [split $text \n] {
            if {[lrange $line end-1 end] eq [list $pin (in)]} { return [lindex $line 0] }
        }
        error "the path report from $pin has no line of the port"
    }

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    # Setup and hold
    foreach port [all_inputs] {
        set pin [get_full_name $port]
        if {$pin in $clock_ports} continue
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            foreach edge {rise fall} {
                foreach kind {setup hold} delay {max min} {
                    set path [worst_path -${edge}_from $port -to $clock -path_delay $delay]
                    if {![dict size $path] || [dict get $path source_clock] ne $clock_name} continue
                    set data [dict get $path data]
                    set latency [expr {[point $path target_clock_path end arrival] - [point $path target_clock_path 0 arrival]}]
                    if {$kind eq "setup"} {
                        set check [dict get $path margin]
                        set figure [expr {$data - $latency + $check}]
                    } else {
                        set check [expr {-[dict get $path margin]}]
                        set figure [expr {$latency - $data + $check}]
                    }
                    set drive [port_drive $pin -${edge}_from $port -to $clock -path_delay $delay]
                    dict set clock_slews $clock_name [point $path target_clock_path 0 slew]
                    write_figure $pin $clock_name $kind $edge [dict get $clock_slews $clock_name] \
                        [point $path source_path 0 slew] $drive - $data $latency $check $figure [dict get $path macro] \
                        [string map {\\ {}} [dict get $path endpoint]]
                }
            }
        }
    }

    # Minimum period
    with_output_to_variable text report_clock_min_period
    foreach line [split $text \n] {
        if {[regexp {^(\S+) period_min = (\S+)} $line -> clock_name period]} {
            set path [worst_path -from [get_clocks $clock_name] -to [get_clocks $clock_name] -path_delay max]
            set macro [expr {[dict size $path] ? [dict get $path macro] : "-"}]
            write_figure $clock_name $clock_name min_period - - - - - - - - $period $macro
        }
    }

    # The model's clock-to-output arcs and insertion carry no derate, so their figures are taken with
    # every derate at 1.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set macros [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
    set_timing_derate -early 1.0 -cell_delay $macros
    set_timing_derate -late 1.0 -cell_delay $macros

    # Clock to output
    # The model's delay is the arrival at the port. The path of least slack need not arrive last,
    # because each output delay takes a register's latency and with it some reconvergence pessimism, so
    # the arrivals come from report_arrival and only the load and slew from a path.
    foreach port [all_outputs] {
        set pin [get_full_name $port]
        with_output_to_variable text [list report_arrival -digits 6 $port]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            set head "($clock_name ^) r "
            set at [string first $head $text]
            set late [worst_path -from $clock -to $port -path_delay max]
            set early [worst_path -from $clock -to $port -path_delay min]
            if {$at < 0 || ![dict size $late] || ![dict size $early]} continue
            scan [string range $text [expr {$at + [string length $head]}] end] "%f:%f f %f:%f" \
                rise_early rise_late fall_early fall_late
            set clock_slew [point $late source_clock_path 0 slew]
            set load [point $late source_path end-1 capacitance]
            set macro [expr {"yes" in [list [dict get $late macro] [dict get $early macro]] ? "yes" : "no"}]
            foreach edge {rise fall} {
                write_figure $pin $clock_name output_max $edge $clock_slew - - $load - - - [set ${edge}_late] $macro
                write_figure $pin $clock_name output_min $edge $clock_slew - - $load - - - [set ${edge}_early] $macro
            }
        }
    }

    # Insertion
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        with_output_to_variable text [list report_clock_latency -clock $clock -digits 6]
        foreach line [split $text \n] {
            regexp {^(rise|fall) -> } $line -> edge
            if {[regexp {^\s*([-.0-9]+)\s+([-.0-9]+)\s+latency$} $line -> early late]} {
                set clock_slew [dict get $clock_slews $clock_name]
                write_figure $clock_name $clock_name insertion_min $edge $clock_slew - - - - - - $early -
                write_figure $clock_name $clock_name insertion_max $edge $clock_slew - - - - - - $late -
            }
        }
    }
    close $figures
}
