source flow/settings.tcl
source flow/eco_settings.tcl

# LIBRARIES AND WIRES
# CELLS and WIRES pick the installed or the updated kit apart, so the two changes of the update
# can be timed one at a time. A layout with banned cells has no models in the updated Liberty.
set cells $::env(CELLS)
set wires $::env(WIRES)
set lib_dir [expr {$cells eq "updated" ? "$kit_dir/lib" : "$platform_dir/lib/NLDM"}]
set rc_dir [expr {$wires eq "updated" ? $kit_dir : $platform_dir}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lib_files [string toupper $corner]] { read_liberty -corner $corner $lib_dir/[file tail $lib] }
}
read_db $::env(LAYOUT_DB)
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $rc_dir/setRC.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# FIGURES
set report [open $::env(REPORT) w]
puts $report "layout [file tail $::env(LAYOUT_DB)] cells $cells wires $wires"
puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner ss]]
puts $report [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner ff]]
close $report
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORT)
