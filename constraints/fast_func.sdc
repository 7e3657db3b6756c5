set_units -time ps -capacitance fF
set clk_period 1000
set cfg_clk_period 5000
set mode func
set scan_enable 0
source [file join [file dirname [info script]] common.tcl]
