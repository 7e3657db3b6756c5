source flow/common.tcl
set clock_tree_built 1
open_design 7_groute
set_propagated_clock [all_clocks]

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold is repaired on estimates before routing and can come out a few ps short on extracted wires.
# Where it ends under the floor, or setup fails, the repair runs again on extracted wires, and nets
# whose pins were added, removed or moved lose their wires and are routed again. Each routed state is
# saved before extraction, which may drop the router's patches.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

# Nets with pins to join and no wires, also those that the repair unrouted itself.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

set block [ord::get_db_block]
for {set round 1} {1} {incr round} {
    save_stage 8_route
    extract_for_timing 8_route
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    puts [format "Route repair %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {($setup >= 0 && $hold >= $route_hold_floor) || $round > $route_repair_rounds} break

    set before [net_pins]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
    repair_timing -hold -hold_margin $clock_hold_margin -max_utilization $repair_max_utilization {*}[tool_options repair_hold]
    detailed_placement
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Route repair $round: [unrouted_nets] nets to route"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/route_drc.rpt -verbose 1
}
report_stage route
if {[file size $report_dir/route_drc.rpt]} { error "the router left violations, listed in $report_dir/route_drc.rpt" }
