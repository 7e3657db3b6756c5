source flow/settings.tcl

set run_dir $::env(EQUIV_RUN)
set top $::env(TOP)
set tables [expr {[info exists ::env(NUM_TABLES)] && $::env(NUM_TABLES) ne "" ? $::env(NUM_TABLES) : $num_tables}]
file mkdir $run_dir/in

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty {*}[lib_files SS]

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the layout, so it is compared on neither side.
read_rtl -top $top -parameter NUM_TABLES=$tables {*}$::env(RTL_FILES)
remove_ports scan_out
write_reference -findings $run_dir/in/ref.findings $run_dir/in/ref.v

# JOB
set template [open tools/eqcheck_job.yaml]
set job [open $run_dir/job.yaml w]
puts -nonewline $job [string map [list @TOP@ $top @THREADS@ $::env(THREADS) \
    @LIBERTY_FILES@ [join [lib_files SS] ", "]] [read $template]]
close $template
close $job
