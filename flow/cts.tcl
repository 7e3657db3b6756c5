source flow/common.tcl
open_design 5_place
estimate_parasitics -placement
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, far earlier or later than the flops
# that feed them, and hold repair would then pad every macro input. The clock pins come off the
# clock before the tree is built and go back onto the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set roots {}
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$inst getName]/$pin has no clock" }
        lappend roots [$net getName]
        $iterm disconnect
    }
    if {[llength [lsort -unique $roots]] != 1} { error "[$inst getName] has clock pins on [lsort -unique $roots]" }
    lappend macros [list $inst [lindex $roots 0]]
}
puts "Clock tree: [llength $macros] macros held apart"

# TREES
# The platform prices clock wires at 51 ohm/um, against 19 on M5, which carries the trunks.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options clock_tree_synthesis]
estimate_parasitics -placement

# TREE NETS
proc is_register_clock {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# Nets reached from the root through buffers alone that drive register clock pins.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            } elseif {[is_register_clock $iterm]} {
                incr registers
            }
        }
        if {$registers && $net ne $root} { lappend leaves $net }
    }
    return $leaves
}

# The net that feeds a net's buffer, or an empty string at the root.
proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
    set parent [[[$driver getInst] findITerm A] getNet]
    expr {$parent eq "NULL" ? "" : $parent}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]
}

# Clock pins of the flops that feed a macro's inputs.
proc feeders_of {inst} {
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != rclk && name != wclk"]
    lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
        set start [get_cells -of_objects $pin]
        if {![llength $start] || ![string match SDF* [get_property $start ref_name]]} continue
        set pin
    }
}

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# MACRO CLOCK BUFFERS
# The two clock pins of a macro load a net with 50 fF, more than a leaf's registers, so each macro
# gets a clock buffer of its own beside its pins. Even the largest buffer on the net that feeds the
# nearest leaf clocks the macro some 20 ps after that leaf's registers, so the buffer may also hang
# one or two levels higher. Two were needed for the lowest macros of the columns that face the
# narrow channels, which a parent or grandparent clocked up to 33 ps after their feeders. The level and size are those that bring the macro closest to its lead over the
# flops that feed it. The lead spares hold buffers on every macro input. The queue macros capture
# port paths and get none.
set leaves_of [dict create]
set macro_buffers {}
set index 0
foreach entry $macros {
    lassign $entry inst root_name
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [leaf_nets [$block findNet $root_name]]
    }
    set pins [lmap pin $macro_clock_pins { $inst findITerm $pin }]
    lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
    set leaf ""
    foreach net [dict get $leaves_of $root_name] {
        lassign [centre [[[driver_of $net] getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq ""} { error "no leaf net under $root_name for [$inst getName]" }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set levels [list [parent_net $leaf]]
    foreach higher {1 2} {
        set above [lindex $levels end]
        lappend levels [expr {$above eq "" ? "" : [parent_net $above]}]
    }
    set feeders [feeders_of $inst]
    if {![llength $feeders]} { error "no flop feeds [$inst getName]" }
    lappend macro_buffers [dict create inst $inst buffer $buffer feeders $feeders levels $levels \
        lead [dict get $macro_clock_lead [[$inst getMaster] getName]] best ""]
    incr index
}

# Each level and size is tried on every macro at once, and each macro keeps its best.
proc hang_buffer {entry level master} {
    set driver [lindex [dict get $entry levels] $level]
    if {$driver eq ""} { return 0 }
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    $input connect $driver
    [dict get $entry buffer] swapMaster [[ord::get_db] findMaster $master]
    return 1
}

foreach level $macro_clock_levels {
    foreach master $macro_clock_buffers {
        set hung [lmap entry $macro_buffers { hang_buffer $entry $level $master }]
        estimate_parasitics -placement
        set macro_buffers [lmap entry $macro_buffers done $hung {
            if {$done} {
                set macro_pin [get_pins [pin_name [[dict get $entry inst] findITerm [lindex $macro_clock_pins 0]]]]
                set lead [expr {[mean_arrival [dict get $entry feeders]] - [get_property $macro_pin arrival_max_rise]}]
                set miss [expr {abs($lead - [dict get $entry lead])}]
                if {[dict get $entry best] eq "" || $miss < [lindex [dict get $entry best] 0]} {
                    dict set entry best [list $miss $level $master $lead]
                }
            }
            set entry
        }]
    }
}

set report [open $report_dir/macro_clocks.txt w]
puts $report "macro buffer level lead_ps aim_ps"
foreach entry $macro_buffers {
    lassign [dict get $entry best] miss level master lead
    hang_buffer $entry $level $master
    puts $report [format "%s %s %d %.1f %.1f" [[dict get $entry inst] getName] $master [expr {$level + 1}] \
        $lead [dict get $entry lead]]
}
close $report
source flow/scan_order.tcl
detailed_placement

# TIMING WITH THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $clock_hold_margin -max_utilization $repair_max_utilization {*}[tool_options repair_hold]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_stage cts
report_clock_skew > $report_dir/cts_skew.txt
report_design_area

save_stage 6_cts
