source flow/settings.tcl
source flow/eco_settings.tcl
source flow/options.tcl

set top $::env(TOP)
set start_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# UPDATED KIT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [lib_files [string toupper $corner]] {
        read_liberty -corner $corner $kit_dir/lib/[file tail $lib]
    }
}

read_db $start_dir/$eco_start.odb
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $kit_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# What the ECO must leave as it is: outline, pins and macros.
proc fixed_shapes {} {
    set block [ord::get_db_block]
    set shapes {}
    foreach area [list [$block getDieArea] [$block getCoreArea]] {
        lappend shapes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend shapes [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return [lsort $shapes]
}

proc logic_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        dict set masters [$inst getName] $master
    }
    return $masters
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [$inst getOrient]
        }]]
    }
    return $pins
}

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::replacements $master]} { lappend found [list $inst $master] }
    }
    return $found
}

proc save_eco {} {
    write_db $::eco_dir/$::eco_stage.odb
    write_def $::eco_dir/$::eco_stage.def
}

# Each state is extracted with the updated rules as sign-off extracts it, from the DEF just written.
proc time_stage {name} {
    set spef $::eco_dir/$name.spef
    exec env DEF=$::eco_dir/$::eco_stage.def SPEF=$spef RULES=$::kit_dir/rcx_patterns.rules \
        {*}$::env(EXTRACTOR) flow/extract.tcl > $::env(BUILD_DIR)/logs/${name}_extract.log 2>@1
    read_spef $spef

    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    set timing [open $::report_dir/${name}_timing.txt w]
    puts $timing [format "setup_wns_ss_ps %.1f" $setup]
    puts $timing [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner ss]]
    puts $timing [format "hold_wns_ff_ps %.1f" $hold]
    puts $timing [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner ff]]
    close $timing
    report_checks -path_delay max -corner ss -group_path_count 10 -format end > $::report_dir/${name}_setup_ends.txt
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} \
        > $::report_dir/${name}_setup_paths.txt
    report_checks -path_delay min -corner ff -group_path_count 10 -format end > $::report_dir/${name}_hold_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${name}_drv.txt
    set handle [open $::report_dir/${name}_drv.txt]
    set violations [regexp -all {VIOLATED} [read $handle]]
    close $handle
    puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and capacitance violations" \
        $name $setup $hold $violations]
    return [list $setup $hold $violations]
}

set start_shapes [fixed_shapes]
set start_masters [logic_masters]

# BANNED CELLS
# Each banned master maps to the allowed cells of the same pins, functions and storage, same Vt first
# and then by area. The first that the flow may use is taken.
set replacements [dict create]
set handle [open $kit_dir/replacements.txt]
foreach line [split [string trim [read $handle]] \n] {
    dict set replacements [lindex $line 0] [lrange $line 1 end]
}
close $handle
set banned [banned_instances]
set banned_report [open $report_dir/banned.txt w]
puts $banned_report "[llength $banned] banned instances in $eco_start"
set types [dict create]
foreach entry $banned { dict incr types [lindex $entry 1] }
foreach type [lsort [dict keys $types]] { puts $banned_report "type $type [dict get $types $type]" }
puts "ECO: [llength $banned] banned instances in $eco_start"

# TIMING ON THE UPDATED KIT
# The start is written out as the result unless a round follows. Each state is written before its
# extraction, which would drop the router's patches. Where banned cells are found, timing waits for
# the first round, because a swapped cell leaves its wires short of its pins and extraction stops there.
save_eco
set setup {}
set hold {}
set violations 0
if {![llength $banned]} { lassign [time_stage ${eco_stage}_kit] setup hold violations }

# REPAIR ROUNDS
# A round runs only for banned cells, slew or capacitance violations, or missed slack. Unchanged cells are locked through detailed
# placement, so only swapped, resized and new cells move, and only nets whose pins changed or moved
# lose their wires and are routed again.
set rounds 0
while {[llength $banned] || $violations || ($setup ne "" && ($setup < $eco_setup_margin || $hold < $eco_hold_floor))} {
    if {$rounds == $eco_rounds} break
    incr rounds
    remove_fillers
    set before_pins [net_pins]
    set before_masters [logic_masters]
    global_route -start_incremental

    set swapped [llength $banned]
    set unmatched {}
    set grown {}
    foreach entry $banned {
        lassign $entry inst master
        set choice ""
        foreach candidate [dict get $replacements $master] {
            if {[$db findMaster $candidate] eq "NULL"} continue
            if {$choice eq ""} { set choice $candidate }
            set barred 0
            foreach pattern $dont_use { if {[string match $pattern $candidate]} { set barred 1 } }
            if {!$barred} { set choice $candidate; break }
        }
        if {$choice eq "" || ![$inst swapMaster [$db findMaster $choice]]} {
            lappend unmatched "[$inst getName] ($master)"
            continue
        }
        puts $banned_report "[$inst getName] $master $choice"
        if {[[$db findMaster $choice] getWidth] > [[$db findMaster $master] getWidth]} { lappend grown $choice }
    }
    if {[llength $unmatched]} {
        close $banned_report
        error "no allowed cell of the same function for [llength $unmatched] banned instances: [lrange $unmatched 0 9]"
    }
    set banned {}

    # The wider cells load their drivers more, and their wires no longer reach their pins, so a round
    # with swaps repairs on estimates. A later round repairs on the last extraction.
    if {$swapped} { estimate_parasitics -placement }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $eco_max_utilization
    if {$setup ne "" && $setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
    }
    if {$setup ne "" && $hold < $eco_hold_floor} {
        repair_timing -hold -hold_margin $clock_hold_margin -max_utilization $eco_max_utilization {*}[tool_options repair_hold]
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    # Wider replacements packed against their neighbours left M2 end-of-line violations at some of
    # their pins that no reroute cleared (runs/eco.rst), so they are legalized with a site of room
    # on each side.
    set grown [lsort -unique $grown]
    if {[llength $grown]} { set_placement_padding -masters $grown -left 1 -right 1 }
    detailed_placement
    if {[llength $grown]} { set_placement_padding -masters $grown -left 0 -right 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # The repairs unroute the nets that they change themselves, so the count is of every net with pins
    # to join and no wires.
    dict for {name pins} [net_pins] {
        if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr rerouted
        }
    }
    puts "ECO round $rounds: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/route_drc.rpt -verbose 1
    if {[file size $report_dir/route_drc.rpt]} {
        write_def $eco_dir/${eco_stage}_failed.def
        error "the router left violations, listed in $report_dir/route_drc.rpt, layout in ${eco_stage}_failed.def"
    }

    filler_placement $fill_cells
    global_connect
    check_placement
    save_eco
    lassign [time_stage ${eco_stage}_round$rounds] setup hold violations
}
close $banned_report

# CHECKS
set left [banned_instances]
if {[llength $left]} {
    error "[llength $left] banned instances remain: [lrange [lmap entry $left { [lindex $entry 0] getName }] 0 9]"
}
if {[fixed_shapes] ne $start_shapes} { error "the ECO changed the outline, a pin or a macro" }
if {$violations} { error "$violations slew and capacitance violations remain after $rounds rounds" }
if {$setup < 0 || $hold < 0} {
    error [format "timing is missed after %d rounds: setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}

# RESULTS
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $eco_dir/$eco_stage.v

set end_masters [logic_masters]
set added 0
set removed 0
set resized 0
dict for {name master} $end_masters {
    if {![dict exists $start_masters $name]} {
        incr added
    } elseif {[dict get $start_masters $name] ne $master} {
        incr resized
    }
}
dict for {name master} $start_masters { if {![dict exists $end_masters $name]} { incr removed } }
set changes [open $report_dir/changes.txt w]
puts $changes "rounds $rounds"
puts $changes "cells_added $added"
puts $changes "cells_removed $removed"
puts $changes "cells_resized $resized"
close $changes
file copy -force $report_dir/${eco_stage}_[expr {$rounds ? "round$rounds" : "kit"}]_timing.txt \
    $report_dir/${eco_stage}_timing.txt
puts "ECO: $rounds rounds, $added cells added, $removed removed, $resized resized"
