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

# DONT TOUCH
# A DEF carries no dont_touch, so the flags of flow/spares.tcl are set again here on every spare cell
# and the tie nets. The spare flops get it too, which the base flow leaves off only because the tree
# builder stops on a clock sink under dont_touch, and this database is past its tree.
set block [ord::get_db_block]
set cell_pattern [string cat ^ $spare_prefix {\d+_[a-z0-9]+_\d+$}]
set tie_pattern [string cat ^ $spare_prefix {\d+_(high|low)$}]
foreach inst [$block getInsts] {
    if {[regexp $cell_pattern [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[regexp $tie_pattern [$net getName]]} { $net setDoNotTouch 1 }
}

# RESULTS
write_db $metal_dir/11_metal.odb
write_def $metal_dir/11_metal.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $metal_dir/11_metal.v
