# SPARE CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_site [[lindex [$block getRows] 0] getSite]
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# CLUSTER CONTENTS
set contents {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend contents [list $kind $index $master] }
}
lappend contents [list tiehi 0 $spare_tie_high] [list tielo 0 $spare_tie_low]
for {set index 0} {$index < $spare_flop_count} {incr index} { lappend contents [list flop $index $spare_flop] }

set cluster_area 0.0
foreach item $contents {
    set master [$db findMaster [lindex $item 2]]
    if {$master eq "NULL"} { error "spare cell [lindex $item 2] is not in the libraries" }
    set cluster_area [expr {$cluster_area + [master_area $master]}]
}

# CLUSTER LAYOUT
# Widest first, each cell goes to the row of the cluster that is shortest so far, with one free site
# after it for pin access.
set row_sites [lrepeat $spare_cluster_rows 0]
set layout {}
foreach item [lsort -integer -decreasing -index 3 [lmap item $contents {
    list {*}$item [expr {[[$db findMaster [lindex $item 2]] getWidth] / $site_dbu + 1}]
}]] {
    lassign $item kind index master sites
    set row [lsearch -exact $row_sites [tcl::mathfunc::min {*}$row_sites]]
    lappend layout [list $kind $index $master $row [lindex $row_sites $row]]
    lset row_sites $row [expr {[lindex $row_sites $row] + $sites}]
}
set cluster_width [expr {[tcl::mathfunc::max {*}$row_sites] * $site_dbu}]
set cluster_height [expr {$spare_cluster_rows * $row_dbu}]

# FREE ROWS
# Row segments by height, and the spans that fixed cells and placement blockages take in each row.
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc take {box} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_dbu} {
        if {[dict exists $::segments $y]} { dict lappend ::taken $y [list [$box xMin] [$box xMax]] }
    }
}

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} { take [$inst getBBox] }
}
foreach blockage [$block getBlockages] { take [$blockage getBBox] }

# Whether a cluster fits with its lower-left corner at x y: each row that it spans has a segment
# under its whole width and nothing fixed, neither a tap nor a cluster placed before it.
proc fits {x y} {
    set x1 [expr {$x + $::cluster_width}]
    for {set row_y $y} {$row_y < $y + $::cluster_height} {incr row_y $::row_dbu} {
        if {![dict exists $::segments $row_y]} { return 0 }
        set under 0
        foreach segment [dict get $::segments $row_y] {
            if {[lindex $segment 0] <= $x && $x1 <= [lindex $segment 1]} { set under 1 }
        }
        if {!$under} { return 0 }
        if {[dict exists $::taken $row_y]} {
            foreach span [dict get $::taken $row_y] {
                if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} { return 0 }
            }
        }
    }
    return 1
}

proc region_fits {x0 x1 y0 y1} {
    for {set y $y0} {$y + $::cluster_height <= $y1} {incr y $::row_dbu} {
        for {set x $x0} {$x + $::cluster_width <= $x1} {incr x $::site_dbu} {
            if {[fits $x $y]} { return 1 }
        }
    }
    return 0
}

# FREE REGIONS
# Rectangles of stacked row segments of one extent: the west region, the south band and the
# channels, whatever the macro columns leave. Regions where no cluster fits are left out.
set extents [dict create]
dict for {y list} $segments {
    foreach segment $list { dict lappend extents [lrange $segment 0 1] $y }
}
set regions {}
dict for {extent ys} $extents {
    lassign $extent x0 x1
    set ys [lsort -integer $ys]
    set first [lindex $ys 0]
    set last $first
    foreach y [concat [lrange $ys 1 end] [list {}]] {
        if {$y ne "" && $y == $last + $row_dbu} {
            set last $y
            continue
        }
        lappend regions [list $x0 $x1 $first [expr {$last + $row_dbu}]]
        set first $y
        set last $y
    }
}
set regions [lmap region $regions { if {![region_fits {*}$region]} continue; set region }]
if {![llength $regions]} { error "no free region holds a spare cluster" }

# GRID
# A region gets one cluster for each square pitch of its area, rounded, on a regular grid of its
# own with a point in the middle of each step. The pitch is the one whose count comes nearest the
# clusters that the spare share of the cell area asks for.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP}} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set wanted [expr {max(1, round($spare_share * $cell_area / $cluster_area))}]

proc grid_points {pitch} {
    set points {}
    foreach region $::regions {
        lassign $region x0 x1 y0 y1
        set width [expr {double($x1 - $x0)}]
        set height [expr {double($y1 - $y0)}]
        set count [expr {round($width * $height / $pitch / $pitch)}]
        if {!$count} continue
        set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
        set rows [expr {int(ceil(double($count) / $columns))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                    [expr {$y0 + ($row + 0.5) * $height / $rows}]]
            }
        }
    }
    return $points
}

set core [$block getCoreArea]
set pitch_step [expr {round(0.5 * $dbu)}]
set best ""
for {set pitch [expr {2 * $pitch_step}]} {$pitch <= [$core yMax] - [$core yMin]} {incr pitch $pitch_step} {
    set miss [expr {abs([llength [grid_points $pitch]] - $wanted)}]
    if {$best eq "" || $miss <= $best_miss} {
        set best $pitch
        set best_miss $miss
    }
}
set grid_pitch $best
set points [grid_points $grid_pitch]

# SITES
# A cluster goes on whole sites as near its grid point as it can.
proc cluster_site {point} {
    lassign $point point_x point_y
    set reach [expr {round($::spare_search * $::dbu)}]
    set candidates {}
    dict for {y list} $::segments {
        set centre_y [expr {$y + $::cluster_height / 2.0}]
        if {abs($centre_y - $point_y) > $reach} continue
        foreach segment $list {
            lassign $segment x0 x1
            set low [expr {max($x0, $point_x - $reach - $::cluster_width)}]
            set low [expr {$x0 + int(ceil(double($low - $x0) / $::site_dbu)) * $::site_dbu}]
            for {set x $low} {$x + $::cluster_width <= $x1 && $x <= $point_x + $reach} {incr x $::site_dbu} {
                set distance [expr {abs($x + $::cluster_width / 2.0 - $point_x) + abs($centre_y - $point_y)}]
                lappend candidates [list $distance $x $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[fits $x $y]} { return [list $x $y] }
    }
    error [format "no room for a spare cluster within %.1f um of (%.2f, %.2f)" $::spare_search \
        [expr {$point_x / $::dbu}] [expr {$point_y / $::dbu}]]
}

proc row_orient {x y} {
    foreach segment [dict get $::segments $y] {
        if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} { return [lindex $segment 2] }
    }
}

# CELLS AND TIES
# Inputs go to the cluster's own ties, outputs stay open. The flop's D is tied low, and its clock
# and scan enable join the other flops, so the tree builder and the scan stitch treat it as one of
# them.
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates {}
set tie_nets {}
set flop_count 0
set report [open $report_dir/spares.txt w]
set cluster 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign [cluster_site $point] cluster_x cluster_y
    set name $spare_prefix$cluster
    set high [odb::dbNet_create $block ${name}_high]
    set low [odb::dbNet_create $block ${name}_low]
    lappend tie_nets [$high getName] [$low getName]

    foreach item $layout {
        lassign $item kind index master row offset
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
        set x [expr {$cluster_x + $offset * $site_dbu}]
        set y [expr {$cluster_y + $row * $row_dbu}]
        $inst setOrient [row_orient $x $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM        ;# FIXED in DEF
        take [$inst getBBox]

        switch $kind {
            tiehi { [$inst findITerm H] connect $high }
            tielo { [$inst findITerm L] connect $low }
            flop {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $low
                [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_${kind}_${index}_qn]
                incr flop_count
            }
            default {
                set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                    $iterm connect $tie
                }
            }
        }
        if {$kind ne "flop"} { lappend gates [$inst getName] }
    }
    puts $report [format "cluster %d grid %.2f %.2f at %.3f %.3f" $cluster [expr {[lindex $point 0] / $dbu}] \
        [expr {[lindex $point 1] / $dbu}] [expr {$cluster_x / double($dbu)}] [expr {$cluster_y / double($dbu)}]]
    incr cluster
}
global_connect

# DONT TOUCH
# Repair would split the tie nets and resize or remove the spare gates. The flops stay free, because
# the tree builder stops on a clock sink under dont_touch, and the dont-use list already keeps
# repair from resizing them.
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]

set spare_count [expr {$cluster * [llength $layout]}]
set spare_area [expr {$cluster * $cluster_area}]
puts $report [format "clusters %d cells %d flops %d" $cluster $spare_count $flop_count]
puts $report [format "grid_pitch_um %.2f regions %d" [expr {$grid_pitch / double($dbu)}] [llength $regions]]
puts $report [format "cluster_um %.3f %.3f" [expr {$cluster_width / double($dbu)}] \
    [expr {$cluster_height / double($dbu)}]]
puts $report [format "spare_area_um2 %.2f cell_area_um2 %.1f share_pct %.2f" $spare_area $cell_area \
    [expr {100 * $spare_area / $cell_area}]]
close $report
puts [format "Spare cells: %d clusters of %d cells on a %.1f um grid, %.2f um2 (%.2f%% of %.1f um2)" \
    $cluster [llength $layout] [expr {$grid_pitch / double($dbu)}] $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area]
