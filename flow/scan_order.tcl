# SCAN ORDER BY LEAF
# A chain link between flops of different leaves sees the skew between them and the derate on both
# branches below their common buffer, and hold repair pads most such links. With the tree built,
# each chain is put in order again, nearest flop first, where a change of leaf costs as much as
# scan_leaf_change of wire. A chain keeps its flops, its first and last flop and its synchronizer
# pairs. Buffers that earlier repairs put on a link are passed through and removed once they drive
# nothing.
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth >= 3} { return "" }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} continue
        set out [[$cell findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set flop [scan_successor $out [expr {$depth + 1}]]
        if {$flop ne ""} {
            lappend ::link_cells $cell
            return $flop
        }
    }
    return ""
}

proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc link_figures {chain} {
    set links 0
    set wire 0
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr links }
        lassign [$previous getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $links [expr {$wire / double($::dbu)}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_cells {}
set scan_report [open $report_dir/scan_order.txt w]
puts $scan_report "chain flops leaf_changes_before wire_before_um leaf_changes_after wire_after_um"
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain {}
    set net [$port getNet]
    while {$net ne "NULL" && [set flop [scan_successor $net 0]] ne ""} {
        if {$flop in $chain} { error "chain $index meets [$flop getName] twice" }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    set last [lindex $chain end]

    # Units of one flop, or a synchronizer pair, with the leaf net and place of their first flop
    set units {}
    for {set place 0} {$place < [llength $chain] - 1} {incr place} {
        set flop [lindex $chain $place]
        set members [list $flop]
        set next [lindex $chain [expr {$place + 1}]]
        if {[string match $sync_pattern [$flop getName]] && [string match $sync_pattern [$next getName]] \
            && $next ne $last} {
            lappend members $next
            incr place
        }
        lassign [$flop getLocation] x y
        lappend units [list [[$flop findITerm CLK] getNet] $x $y $members]
    }

    # Each next unit is the nearest one, where a change of leaf counts as scan_leaf_change more of wire
    set order [lindex $units 0 3]
    lassign [lindex $units 0] leaf x y
    set left [lrange $units 1 end]
    set penalty [expr {$scan_leaf_change * $dbu}]
    while {[llength $left]} {
        set best 0
        set best_cost ""
        set position 0
        foreach unit $left {
            lassign $unit unit_leaf unit_x unit_y
            set cost [expr {abs($unit_x - $x) + abs($unit_y - $y) + ($unit_leaf eq $leaf ? 0 : $penalty)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        lassign [lindex $left $best] leaf x y members
        lappend order {*}$members
        set left [lreplace $left $best $best]
    }
    lappend order $last
    if {[lsort $order] ne [lsort $chain]} { error "chain $index changed its flops while put in order" }

    # Connect
    # The first flop keeps its link, which runs through the scan input's port buffer.
    set previous [lindex $order 0]
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SI] connect [scan_net_of [$previous findITerm QN]]
        set previous $flop
    }
    puts $scan_report [format "%d %d %d %.0f %d %.0f" $index [llength $chain] {*}[link_figures $chain] \
        {*}[link_figures $order]]
}

# Link buffers left without loads
set removed 0
foreach cell $link_cells {
    set out [[$cell findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} continue
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    incr removed
}
puts $scan_report "link buffers removed $removed of [llength $link_cells]"
close $scan_report
