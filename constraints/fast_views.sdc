# The timing model can take an input's driving cell into every arc from it, the clock's too, so the views are written without one.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

# The flow's constraints without their hold margin at the inputs, so that the models carry sign-off's port timing.
set_units -time ps -capacitance fF
set clk_period 1000
set cfg_clk_period 5000
set mode func
set scan_enable free
source [file join [file dirname [info script]] common.tcl]

rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
