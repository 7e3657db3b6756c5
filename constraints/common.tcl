# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# SCAN ENABLE
if {$scan_enable ne "free"} {
    # Each sign-off mode holds scan_en at its own value; the flow leaves it free so shift paths get hold repair.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# In shift every port, functional ones too, takes 40% of its clock's period each way, as the scan ports do in
# every mode. At 10 ns that is 4 ns.
set port_share 0.4
if {$mode eq "shift"} {
    set core_budget [expr {$port_share * $clk_period}]
    set cfg_budget [expr {$port_share * $cfg_clk_period}]
    array set budget [list reset $core_budget request $core_budget resolve $core_budget response $core_budget \
        cfg_reset $cfg_budget register $cfg_budget]
} else {
    array set budget {reset 470 request 530 resolve 470 response 590 cfg_reset 2000 register 2000}
}
source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0 [get_ports {rst_n req_* res_* rdr_*}]
set_input_delay {*}$core -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$core -max $budget(request) [get_ports req_*]
set_input_delay {*}$core -max $budget(resolve) [get_ports {res_* rdr_*}]
set_output_delay {*}$core -min 0 [get_ports rsp_*]
set_output_delay {*}$core -max $budget(response) [get_ports rsp_*]

# REGISTER PORT
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg -max $budget(cfg_reset) [get_ports cfg_rst_n]
set_input_delay {*}$cfg -max $budget(register) [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg -max $budget(register) [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chains 0 to 6 run on clk and chain 7 on cfg_clk. scan_en is timed against clk alone, so its paths
# into cfg_clk flops fall under the crossing bound below.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$core -max [expr {$port_share * $clk_period}] $core_scan
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [expr {$port_share * $clk_period}] $core_scan_out
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -max [expr {$port_share * $cfg_clk_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -max [expr {$port_share * $cfg_clk_period}] [get_ports {scan_out[7]}]

# CROSSINGS
# cfg_clk reaches clk only through the bpu_sync request synchronizers and the data they qualify, which
# is held stable meanwhile, so one core period bounds every such path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same crossings need no hold check, because the synchronizers sample held data.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# clk reaches cfg_clk through the acknowledge synchronizers and the held status register, bounded alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same crossings need no hold check, because the synchronizers sample held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
