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

# Open a stage's database, or link the netlist for the first stage.
proc open_design {stage} {
    if {$stage eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design $::top
    } else {
        read_db $::build_dir/$stage.odb
    }
    read_sdc constraints/flow.sdc
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use
    if {$stage ne "netlist"} { set_routing_layers -signal $::signal_layers -clock $::clock_layers }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
