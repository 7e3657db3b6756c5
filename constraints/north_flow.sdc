set_units -time ps -capacitance fF
set clk_period 1176
set cfg_clk_period 5000
set mode func
set scan_enable free
source [file join [file dirname [info script]] common.tcl]

# HOLD AT THE INPUTS
# Sign-off counts the port delays from the register nearest each corner's own mean clock arrival, and
# the flow from one register for both corners, so the flow repairs hold at every input against
# arrivals 15 ps earlier, as for the 1 GHz grade on the same kit.
set_input_delay {*}$core -min -15 [get_ports {rst_n req_* res_* rdr_*}]
set_input_delay {*}$core -min -15 $core_scan
set_input_delay {*}$cfg -min -15 [get_ports {cfg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
