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

# COLUMNS
# Five columns of four macros, listed west to east and top down. Three tables and a training-field
# macro fill the height, and the last table shares a column with the three checkpoints. The
# checkpoint column stands nearest the history in the default arrangement and flush with the east
# edge in the other. Each column is flush with the north edge.
proc macro_columns {arrangement} {
    set queue_column [concat [lrange $::tables 12 end] $::checkpoints]
    set table_columns {}
    foreach first {0 3 6 9} train $::trains {
        lappend table_columns [concat [lrange $::tables $first [expr {$first + 2}]] [list $train]]
    }
    switch $arrangement {
        checkpoints_west { return [concat [list $queue_column] $table_columns] }
        checkpoints_east { return [concat $table_columns [list $queue_column]] }
        default { error "unknown macro arrangement $arrangement" }
    }
}

# Column placements {macros x orientation} in core coordinates. The west region and the channels
# take their budgeted widths, measured between macro faces, and the last column is flush with the
# east edge. The columns alternate R0 and MY from the west, so the first faces the west region, the
# pairs stand back to back, and every channel is faced from both sides. The plan is empty if the
# columns do not fit the core.
proc plan_macros {arrangement width height} {
    set columns [macro_columns $arrangement]
    set gaps [concat [list $::west_region_width] $::channel_widths]
    set plan {}
    set x 0.0
    set index 0
    foreach column $columns {
        set column_height 0.0
        foreach inst $column { set column_height [expr {$column_height + [macro_pitch $inst]}] }
        if {$column_height > $height + 1e-6} { return {} }
        if {$index % 2 == 0} { set x [expr {$x + [lindex $gaps [expr {$index / 2}]]}] }
        set x [grid_up $x]
        lappend plan [list $column $x [expr {$index % 2 ? "MY" : "R0"}]]
        set x [expr {$x + [lindex [macro_size [lindex $column 0]] 0]}]
        incr index
    }
    # The east column's back takes whatever the grid leaves to the edge, less than one grid step.
    set room [expr {$width - $x}]
    if {$room < -1e-6 || $room > $::macro_grid} { return {} }
    return $plan
}

# Macros of a planned column from the north edge down. Every origin lies on the macro grid, which
# the north edge lies on too.
proc place_column {macros x orientation} {
    set y $::core_y1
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
