source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
set top $::env(TOP)
set tables [expr {[info exists ::env(NUM_TABLES)] && $::env(NUM_TABLES) ne "" ? $::env(NUM_TABLES) : $num_tables}]
file mkdir $out_dir

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty {*}[lib_files SS]
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use

# DESIGN
read_rtl -top $top -parameter NUM_TABLES=$tables {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The clock gates that bpu_clock_gate instantiates stay whatever their enable, under their RTL names.
set_dont_touch [get_cells *.u_icg]

read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize -effort high
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# CELL COUNT
# Standard cells only, as after placement; the macros are counted apart.
set macros [llength [get_cells -filter "is_macro == true" *]]
set count [open $out_dir/cell_count.txt w]
puts $count "tables $tables"
puts $count "synthesized [expr {[llength [get_cells *]] - $macros}]"
puts $count "macros $macros"
close $count
