# Macros found by master and instance name, in index order.
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "^$pattern\$" $name]} continue
        regexp {\[([0-9]+)\]} $name -> index
        lappend found [list $index $inst]
    }
    if {![llength $found]} { error "no macro matches $pattern" }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros in columns of at most the given height, filled top down and as evenly as that allows.
proc columns_of {macros height} {
    lassign [macro_size [lindex $macros 0]] width macro_height
    set per_column [expr {int($height / $macro_height)}]
    if {$per_column < 1} { return {} }
    set count [expr {([llength $macros] + $per_column - 1) / $per_column}]
    set columns {}
    set start 0
    for {set column 0} {$column < $count} {incr column} {
        set size [expr {[llength $macros] / $count + ($column < [llength $macros] % $count)}]
        lappend columns [lrange $macros $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $columns
}

# Column placements {macros x orientation} in core coordinates for a core of width by height, or
# an empty list if the arrangement does not fit there. The table block is flush with the east
# edge, the queue columns stand west of it, and the open west part holds the history and index.
proc plan_macros {arrangement width height} {
    set room [expr {$height - $::macro_edge_gap}]
    set table_columns [columns_of $::tables $room]
    set queue_columns [columns_of [concat $::checkpoints $::trains] $room]
    if {![llength $table_columns] || ![llength $queue_columns]} { return {} }
    set table_w [lindex [macro_size [lindex $::tables 0]] 0]
    set queue_w [lindex [macro_size [lindex $::checkpoints 0]] 0]

    # TABLES
    set plan {}
    set x [expr {$width - $table_w}]
    set index 0
    foreach column [lreverse $table_columns] {
        switch $arrangement {
            facing {
                # Pairs face each other across a channel that holds the lane selects and write
                # registers, and stand back to back with the next pair.
                set orientation [expr {$index % 2 ? "MY" : "R0"}]
                lappend plan [list $column $x $orientation]
                set gap [expr {$index % 2 ? 0 : $::macro_channel}]
            }
            wall {
                # Every column faces west and keeps its lane selects in the channel west of it.
                set orientation R0
                lappend plan [list $column $x $orientation]
                set gap $::macro_channel
            }
            default { error "unknown macro arrangement $arrangement" }
        }
        set x [expr {$x - $gap - $table_w}]
        incr index
    }
    # The queue's back abuts a west-most column facing east, or closes the channel of one facing west.
    set x [expr {$x + $table_w}]

    # QUEUE
    # Checkpoints go nearest the history, all facing west.
    foreach column [lreverse $queue_columns] {
        set x [expr {$x - $queue_w}]
        lappend plan [list $column $x R0]
        set x [expr {$x - $::macro_channel}]
    }
    if {$x + $::macro_channel < $::macro_edge_gap} { return {} }
    return $plan
}

# Place a planned column, centred if both ends keep the edge gap, else flush with the north edge.
proc place_column {macros x orientation} {
    set height 0.0
    foreach inst $macros { set height [expr {$height + [lindex [macro_size $inst] 1]}] }
    set top [expr {$::core_y0 + ($::core_h + $height) / 2}]
    set top [expr {$::core_y0 + round(($top - $::core_y0) / $::row_height) * $::row_height}]
    if {$::core_y1 - $top < $::macro_edge_gap || $top - $height - $::core_y0 < $::macro_edge_gap} { set top $::core_y1 }
    set y $top
    foreach inst $macros {
        set y [expr {$y - [lindex [macro_size $inst] 1]}]
        place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

set tables [find_macros $table_pattern]
set checkpoints [find_macros $checkpoint_pattern]
set trains [find_macros $train_pattern]
