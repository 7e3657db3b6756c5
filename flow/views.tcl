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
read_db $::env(ECO_DIR)/$eco_stage.odb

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
    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]

    # PARASITICS
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $views_dir/${top}_$view.spef
    read_spef $views_dir/${top}_$view.spef

    # TIMING MODEL
    write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
}
