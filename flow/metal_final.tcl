source flow/settings.tcl

set metal_dir $::env(METAL_DIR)
set report_dir $metal_dir/reports

# SPLICED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $metal_dir/11_spliced.def

# CHECKS
check_placement
set faults [check_wiring -verbose]
if {$faults} { error "$faults opens or dead ends in the wiring" }
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
if {[file size $report_dir/final_drc.rpt]} {
    error "the layout has router violations, listed in $report_dir/final_drc.rpt"
}

# RESULTS
write_db $metal_dir/11_metal.odb
write_def $metal_dir/11_metal.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $metal_dir/11_metal.v
