source flow/common.tcl
set clock_tree_built 1
open_design 8_route
set_propagated_clock [all_clocks]

# FILL
# Fill goes into every gap that the taps and cells leave, so the wells and rails run unbroken.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which would drop the router's patches.
save_stage 9_final

# TIMING ON EXTRACTED WIRES
extract_for_timing 9_final
report_stage final
