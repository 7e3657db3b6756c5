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

# Rounded up or down to the grid on which a macro's origin puts its pins on M4 tracks.
proc grid_up {value} { expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid} }
proc grid_down {value} { expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid} }

# Height that a macro takes in a column, so that the next one below starts on the grid too. A
# macro whose height is off the grid keeps the wide-metal spacing of M4 to the next one, since
# their M4 obstructions may only abut or stand that far apart.
proc macro_pitch {inst} {
    set height [lindex [macro_size $inst] 1]
    if {[grid_up $height] - $height < 1e-6} { return $height }
    grid_up [expr {$height + $::macro_stack_gap}]
}

# Macros in columns of at most the given height, filled top down and as evenly as that allows.
proc columns_of {macros height} {
    set macro_height [macro_pitch [lindex $macros 0]]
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
    if {$arrangement eq "mixed"} { return [plan_mixed $width $room] }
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

# Columns are filled in turn from the east with the tables in index order, then the training-field
# macros, then the checkpoints. The tables left over share a column with the queue, and the
# checkpoints end nearest the history. The east column is R0 and flush with the edge, the others
# stand back to back in pairs (MY | R0), so every channel is faced from both sides and the west-most
# column faces the logic region.
proc plan_mixed {width room} {
    set columns {}
    set column {}
    set used 0.0
    foreach inst [concat $::tables $::trains $::checkpoints] {
        set height [macro_pitch $inst]
        if {$height > $room} { return {} }
        if {$used + $height > $room} {
            lappend columns $column
            set column {}
            set used 0.0
        }
        lappend column $inst
        set used [expr {$used + $height}]
    }
    lappend columns $column

    set plan {}
    set x $width
    set index 0
    foreach column $columns {
        if {$index % 2} { set x [expr {$x - $::macro_channel}] }
        set x [expr {$x - [lindex [macro_size [lindex $column 0]] 0]}]
        lappend plan [list $column $x [expr {$index % 2 ? "MY" : "R0"}]]
        incr index
    }
    if {$x < $::macro_edge_gap} { return {} }
    return $plan
}

# Place a planned column, centred if both ends keep the edge gap, else flush with the north edge.
# Every origin lies on the macro grid, which the north edge lies on too.
proc place_column {macros x orientation} {
    set height 0.0
    foreach inst $macros { set height [expr {$height + [macro_pitch $inst]}] }
    set top [grid_down [expr {$::core_y0 + ($::core_h + $height) / 2}]]
    if {$::core_y1 - $top < $::macro_edge_gap || $top - $height - $::core_y0 < $::macro_edge_gap} { set top $::core_y1 }
    set y $top
    foreach inst $macros {
        set y [expr {$y - [macro_pitch $inst]}]
        place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

set tables [find_macros $table_pattern]
set checkpoints [find_macros $checkpoint_pattern]
set trains [find_macros $train_pattern]
