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

# Macro of an arrangement's name: T for a table, C for a checkpoint, F for a training-field macro.
proc arranged_macro {name} {
    if {![regexp {^([TCF])([0-9]+)$} $name -> kind index]} { error "unknown macro $name in an arrangement" }
    set list [dict get {T tables C checkpoints F trains} $kind]
    set inst [lindex [set ::$list] $index]
    if {$inst eq ""} { error "$name is no macro of this netlist" }
    return $inst
}

# Row span between x0 and x1 in core coordinates, as the rows come out between halos: whole sites.
proc row_span {x0 x1} {
    list [expr {ceil($x0 / $::site_width - 1e-6) * $::site_width}] [expr {floor($x1 / $::site_width + 1e-6) * $::site_width}]
}

# Whether a row segment from x0 to x1 is crossed by a VDD and a VSS strap of the core's M5 pairs.
proc span_has_straps {x0 x1} {
    set offset [dict get $::pdn_m5 offset]
    set pitch [dict get $::pdn_m5 pitch]
    set pair [expr {2 * [dict get $::pdn_m5 width] + [dict get $::pdn_m5 spacing]}]
    set strap [expr {$offset + ceil(($x0 - $offset) / $pitch - 1e-6) * $pitch}]
    expr {$strap + $pair <= $x1 + 1e-6}
}

# COLUMNS
# An arrangement lists, west to east, the gaps and the columns. A gap gives the width between two
# macro faces or from the core edge to the first face; columns with no gap between them stand back
# to back. What is left east of the last column is the east gap. Each column stands on the edge of
# column_edge, its macros listed from that edge inward. An item south_pins puts the south edge's pins
# under the columns that it numbers from the west, beneath the band of rows under the short columns,
# and a gap marked south_pins puts them under that gap. The plan is a list of {macros x orientation}
# in core coordinates, and the placement stops with the reason if the arrangement does not fit.
proc plan_macros {arrangement width height} {
    set plan {}
    set ::south_pin_columns {}
    set ::south_pin_gap {}
    set x 0.0
    set gaps {}
    set left 0.0
    foreach item [dict get $::arrangements $arrangement] {
        lassign $item kind value orientation
        switch $kind {
            gap {
                if {$orientation eq "south_pins"} { set ::south_pin_gap [list $x [expr {$x + $value}]] }
                set x [expr {$x + $value}]
            }
            column {
                set macros [lmap name $value { arranged_macro $name }]
                set column_height 0.0
                foreach inst $macros { set column_height [expr {$column_height + [macro_pitch $inst]}] }
                if {$column_height > $height + 1e-6} {
                    error [format "column %s takes %.2f um of the %.2f um core height" $value $column_height $height]
                }
                if {$orientation ni $::macro_orientations} { error "column $value in $orientation" }
                set x [grid_up $x]
                if {$x - $left > $::macro_grid + 1e-6} { lappend gaps [list $left $x] }
                lappend plan [list $macros $x $orientation]
                set x [expr {$x + [lindex [macro_size [lindex $macros 0]] 0]}]
                set left $x
            }
            south_pins {
                set ::south_pin_columns [list $value $orientation]
            }
            default { error "unknown item $item in arrangement $arrangement" }
        }
    }
    set count [llength [lsort -unique [concat {*}[lmap column $plan { lindex $column 0 }]]]]
    set expected [expr {[llength $::tables] + [llength $::checkpoints] + [llength $::trains]}]
    if {$count != $expected} { error "arrangement $arrangement places $count of the $expected macros" }
    if {$x > $width + 1e-6} { error [format "arrangement %s takes %.3f um of the %.3f um core width" $arrangement $x $width] }
    if {$width - $x > $::macro_grid + 1e-6} { lappend gaps [list $x $width] }

    # Every row segment between halos must be crossed by a VDD and a VSS strap, or its rails float.
    foreach gap $gaps {
        lassign $gap x0 x1
        set row_x0 [expr {$x0 > 0 ? $x0 + $::macro_halo : 0.0}]
        set row_x1 [expr {$x1 < $width - 1e-6 ? $x1 - $::macro_halo : $width}]
        lassign [row_span $row_x0 $row_x1] row_x0 row_x1
        if {$row_x1 - $row_x0 < 1e-6} continue
        if {![span_has_straps $row_x0 $row_x1]} {
            error [format "arrangement %s: the rows from %.3f to %.3f um miss every M5 strap pair" $arrangement $row_x0 $row_x1]
        }
    }
    return $plan
}

# Macros of a planned column from its edge inward. Every origin lies on the macro grid, which that
# edge lies on too.
proc place_column {macros x orientation} {
    set y [expr {$::column_edge eq "north" ? $::core_y1 : $::core_y0}]
    foreach inst $macros {
        if {$::column_edge eq "north"} { set y [expr {$y - [macro_pitch $inst]}] }
        place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        if {$::column_edge eq "south"} { set y [expr {$y + [macro_pitch $inst]}] }
    }
}

set tables [find_macros $table_pattern]
set checkpoints [find_macros $checkpoint_pattern]
set trains [find_macros $train_pattern]
