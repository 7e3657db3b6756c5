source flow/settings.tcl

set top $::env(TOP)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lib_files [string toupper $corner]] { read_liberty -corner $corner $lib }
}

source flow/options.tcl

# Open a stage's database, or link the netlist for the first stage.
proc open_design {stage {sdc ""}} {
    if {$sdc eq ""} { set sdc $::flow_sdc }
    if {$stage eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design $::top
    } else {
        read_db $::build_dir/$stage.odb
    }
    read_sdc $sdc
    source $::layer_rc_script
    # The platform gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use
    if {$stage ne "netlist"} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
}

# Routed timing reads the same extraction as sign-off, made from the stage's DEF in a session of its
# own, because the router's extraction reads about 8% more wire capacitance (runs/correlation.rst).
proc extract_for_timing {name {rules ""}} {
    if {$rules eq ""} { set rules $::extraction_rules }
    set spef $::build_dir/$name.spef
    exec env DEF=$::build_dir/$name.def SPEF=$spef RULES=$rules {*}$::env(EXTRACTOR) flow/extract.tcl \
        > $::build_dir/logs/${name}_extract.log 2>@1
    read_spef $spef
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Slack figures and the worst paths of a stage.
proc report_stage {stage} {
    set timing [open $::report_dir/${stage}_timing.txt w]
    puts $timing [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner ss]]
    puts $timing [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner ss]]
    puts $timing [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner ff]]
    puts $timing [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner ff]]
    close $timing
    report_checks -path_delay max -corner ss -group_path_count 10 -format end > $::report_dir/${stage}_setup_ends.txt
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} \
        > $::report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -corner ff -group_path_count 10 -format end > $::report_dir/${stage}_hold_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_drv.txt
}

# Worst setup path of each group that the macro arrangement moves.
proc report_groups {stage} {
    set timing [open $::report_dir/${stage}_timing.txt a]
    set groups [dict create \
        history [list -to [concat [get_pins -hierarchical u_history.gen_fold*/D] \
            [get_pins -hierarchical u_history.ptr*/D]]] \
        monitor [list -to [concat [get_pins -hierarchical u_train.monitor_long*/D] \
            [get_pins -hierarchical u_train.alias_count*/D] [get_pins -hierarchical u_train.gen_tag_group*.u_icg/ENA]]] \
        index [list -to [get_pins -hierarchical {gen_table*/raddr_in* gen_table*/ren_in}]] \
        lane [list -through [get_pins -hierarchical gen_table*/rdata_out*]] \
        sum [list -to [get_pins -hierarchical u_sum.sum*/D]] \
        checkpoint [list -to [concat [get_pins -hierarchical u_queue.staging*/D] \
            [get_pins -hierarchical u_queue.gen_checkpoint*/wdata_in*]]] \
        response [list -to [get_ports rsp_*]] \
        register_in [list -from [get_ports reg_*]] \
        register_out [list -to [get_ports reg_*]]]
    set worst [open $::report_dir/${stage}_group_paths.txt w]
    dict for {group selection} $groups {
        if {![llength [lindex $selection 1]]} { error "no pins for the $group paths" }
        set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack {*}$selection]
        set path [lindex $ends 0]
        puts $timing [format "%s_wns_ss_ps %.1f" $group [get_property $path slack]]
        puts $worst [format "%-12s %8.1f  %s -> %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $timing
    close $worst
}
