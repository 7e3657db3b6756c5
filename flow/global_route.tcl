source flow/common.tcl
set clock_tree_built 1
open_design 6_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Repairs on the routed estimate are routed again in one incremental pass.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $clock_hold_margin -max_utilization $repair_max_utilization {*}[tool_options repair_hold]
# Hold repair can put a delay cell in front of several macro inputs, whose slew then breaks the limit
# (runs/routing.rst), so the design rules are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# REPORTS
report_stage groute
report_groups groute
report_design_area

save_stage 7_groute
