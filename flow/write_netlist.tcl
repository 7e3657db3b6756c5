source flow/common.tcl
open_design $::env(STAGE)

# Taps and fill carry no logic and have no timing model, so they are left out.
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(NETLIST_OUT)
