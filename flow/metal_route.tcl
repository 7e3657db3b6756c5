source flow/settings.tcl

set metal_dir $::env(METAL_DIR)
set report_dir $metal_dir/reports
set metal_layers M2-M5
lassign [split $metal_layers -] bottom_layer top_layer

# EDITED LAYOUT
# A scratch session read from the DEF. Only the changed nets' wires are taken from it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $metal_dir/11_edit.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $metal_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "changed net $name is missing or still has wires" }
}

# HELD NETS
# The router moves neighbouring wires to make room, whatever their wire type or dont_touch. Every
# other net is therefore made special, with its wires copied shape for shape into special wires, which
# the router takes as fixed.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "net [$net getName] has a via that the technology does not define" }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "Metal route: $held nets held as $held_shapes special shapes, [llength $changed] nets to route"

# CLOCK SPACING
# As special wires the clock nets lose their non-default rule, and the router then keeps only the LEF's
# spacing from them. Obstructions of the rule's extra spacing around their shapes on the routing
# layers keep the changed nets at the rule's spacing.
set first_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set last_level [[$tech findLayer $top_layer] getRoutingLevel]
set obstructions {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < $first_level || $level > $last_level} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} continue
            set grown [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$grown]
        }
    }
}
puts "Metal route: [llength $obstructions] obstructions keep the changed nets at the clock rule's spacing"

# ROUTING OF THE CHANGED NETS
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -verbose 1

# The router's own count takes the held clock wires inside those obstructions for violations, so they
# go before the layout is checked.
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
write_def $metal_dir/11_route.def
if {[file size $report_dir/route_drc.rpt]} {
    error "the router left violations, listed in $report_dir/route_drc.rpt"
}
