# SCAN STITCH
# Chains are cut by clock domain and ordered by location. A synchronizer's first stage is always
# followed by its own second stage, so its output reaches nothing else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return $iterm } }
    return ""
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set term [$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} break
        set net [$term getNet]
    }
    error "no clock port found behind [$net getName]"
}

# The flop whose D an output reaches, through at most two buffers or inverters.
proc next_flop {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [dict exists $::flops [$cell getName]]} { return [$cell getName] }
            if {$pin eq "A" && [llength [$net getITerms]] == 2} { set next [[$cell findITerm Y] getNet] }
        }
        set net $next
    }
    return ""
}

proc split_even {items count} {
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $items] / $count}]
        set last [expr {($part + 1) * [llength $items] / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Units {x y flops} in strips west to east, north in even strips and south in odd ones, so that
# the chain starts and ends near the south edge.
proc chain_order {units} {
    set units [lsort -real -index 0 $units]
    set width [expr {[lindex $units end 0] - [lindex $units 0 0]}]
    set strips [expr {max(2, 2 * round($width / $::scan_strip_width / 2))}]
    set order {}
    set strip 0
    foreach part [split_even $units $strips] {
        set part [lsort -real -index 1 $part]
        if {$strip % 2} { set part [lreverse $part] }
        foreach unit $part { lappend order {*}[lindex $unit 2] }
        incr strip
    }
    return $order
}

# A chain's last flop drives scan_out in functional mode too, so the chain ends on the flop with a
# reset (scan_end_flops) that lies nearest its last one. A flop without a reset would leave scan_out
# unknown after reset until the logic first writes it.
proc end_on_reset_flop {chain} {
    lassign [[dict get $::flops [lindex $chain end]] getLocation] last_x last_y
    set best ""
    foreach name $chain {
        if {[string match $::sync_pattern $name]} continue
        set reset 0
        foreach pattern $::scan_end_flops { if {[string match $pattern $name]} { set reset 1 } }
        if {!$reset} continue
        lassign [[dict get $::flops $name] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop with a reset to end the chain that starts at [lindex $chain 0]" }
    set index [lsearch -exact $chain $best]
    return [concat [lreplace $chain $index $index] [list $best]]
}

# FLOPS AND DOMAINS
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}
set domain [dict create]
dict for {name inst} $flops { dict set domain $name [clock_source [[$inst findITerm CLK] getNet]] }

# SYNCHRONIZER PAIRS
set second_stage [dict create]
dict for {name inst} $flops {
    if {![string match $sync_pattern $name]} continue
    set next [next_flop [[$inst findITerm QN] getNet]]
    if {$next ne "" && [string match $sync_pattern $next]} { dict set second_stage $name $next }
}
set seconds [dict values $second_stage]

# CHAINS
set chains {}
set chain_clocks {}
foreach {clock count} $scan_chains {
    set units {}
    dict for {name inst} $flops {
        if {[dict get $domain $name] ne $clock || $name in $seconds} continue
        set members [expr {[dict exists $second_stage $name] ? [list $name [dict get $second_stage $name]] : [list $name]}]
        set box [$inst getBBox]
        lappend units [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $members]
    }
    if {[llength $units] < $count} { error "$clock has [llength $units] scan flops for $count chains" }
    foreach part [split_even [lsort -real -index 0 $units] $count] {
        lappend chains [end_on_reset_flop [chain_order $part]]
        lappend chain_clocks $clock
    }
}
set stitched [llength [concat {*}$chains]]
if {$stitched != [dict size $flops]} {
    error "[expr {[dict size $flops] - $stitched}] scan flops are on clocks without chains"
}

# CONNECT
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    foreach name $chain {
        set flop [dict get $flops $name]
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN]]
    }

    # The scan output is tied low until now, behind a port buffer or straight.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $port_net]
    set cell [$driver getInst]
    if {[regexp {^TIE} [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $port_net
    } else {
        set buffer $cell
        set tie_net [[$buffer findITerm A] getNet]
        set tie [[driver_of $tie_net] getInst]
        [$buffer findITerm A] disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    [$buffer findITerm A] connect $net
    set last [$flop getLocation]
    $buffer setLocation {*}$last
    $buffer setPlacementStatus PLACED

    puts $report "chain $index clock $clock length [llength $chain] first [lindex $chain 0] last [lindex $chain end]"
    incr index
}
puts $report "synchronizer pairs [dict size $second_stage]"
close $report
