set_units -time ps -capacitance fF
set clk_period 10000
set cfg_clk_period 10000
set mode shift
set scan_enable 1
source [file join [file dirname [info script]] common.tcl]
