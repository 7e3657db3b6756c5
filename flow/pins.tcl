set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# CORE-SIDE PINS
# Request, response, resolution and redirect bits in the order of the pin file.
set pin_file [open $west_pin_file]
set west_pins [lsearch -all -inline -not [split [read $pin_file] "\n"] {}]
close $pin_file
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(req|rsp|res|rdr)_} $name] && $name ni $west_pins} { error "$name is missing from $west_pin_file" }
}
foreach name $west_pins {
    if {[$block findBTerm $name] eq "NULL"} { error "$west_pin_file names $name, which is no port" }
}

# NORTH EDGE
# West to east in the order of the pin file, at a fixed pitch about the middle of the core, each on the
# next track of the pin layer that lies clear of the core's M5 strap pairs.
proc north_pin_tracks {layer core_x0 core_x1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lrange [[$block findTrackGrid $layer] getGridX] 0 1] first second
    set offset [expr {double($first) / $dbu}]
    set pitch [expr {double($second - $first) / $dbu}]
    set strap_offset [expr {$core_x0 + [dict get $::pdn_m5 offset] - [dict get $::pdn_m5 width] / 2}]  ;# the offset is the first strap's centre
    set strap_pitch [dict get $::pdn_m5 pitch]
    set pair [expr {2 * [dict get $::pdn_m5 width] + [dict get $::pdn_m5 spacing]}]
    set tracks {}
    for {set x [expr {$offset + ceil(($core_x0 - $offset) / $pitch) * $pitch}]} {$x <= $core_x1 + 1e-6} \
        {set x [expr {$x + $pitch}]} {
        set into [expr {fmod($x - $strap_offset, $strap_pitch)}]
        if {$into < 0} { set into [expr {$into + $strap_pitch}] }
        if {$into < $pair + $::north_pin_clearance || $into > $strap_pitch - $::north_pin_clearance} continue
        lappend tracks $x
    }
    return $tracks
}

if {$core_side_edge eq "north"} {
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set layer [[ord::get_db_tech] findLayer $north_pin_layer]
    set pin_width [expr {double([$layer getWidth]) / $dbu}]
    set tracks [north_pin_tracks $layer $core_x0 $core_x1]
    set x [expr {($core_x0 + $core_x1) / 2 - $north_pin_pitch * ([llength $west_pins] - 1) / 2.0}]
    set index 0
    foreach name $west_pins {
        while {$index < [llength $tracks] && [lindex $tracks $index] < $x - 1e-6} { incr index }
        if {$index >= [llength $tracks]} { error "no free $north_pin_layer track east of [format %.3f $x] um for $name" }
        place_pin -pin_name $name -layer $north_pin_layer -location [list [lindex $tracks $index] [expr {$die_y1 - $pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
        set x [expr {$x + $north_pin_pitch}]
    }
} else {
    # WEST EDGE
    # North to south in the order of the pin file.
    set layer [[ord::get_db_tech] findLayer $west_pin_layer]
    set track_grid [$block findTrackGrid $layer]
    lassign [lrange [$track_grid getGridY] 0 1] first second
    set track_offset [expr {double($first) / $dbu}]
    set track_pitch [expr {double($second - $first) / $dbu}]
    set pin_width [expr {double([$layer getWidth]) / $dbu}]
    set span [expr {($die_y1 - $die_y0) - 2 * $core_margin}]
    set step [expr {$span / [llength $west_pins]}]
    set y [expr {$die_y1 - $core_margin - $step / 2}]
    foreach name $west_pins {
        set track_y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_depth / 2}] $track_y] \
            -pin_size [list $pin_depth $pin_width]
        set y [expr {$y - $step}]
    }
}

# SOUTH EDGE
# Register port, clocks, resets and scan; their order along the edge is left to the pin placer, inside
# the span that the floorplan gave them.
set south_pins [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $west_pins || [$bterm getSigType] in {POWER GROUND}} continue
    set name
}]
if {$south_pin_file eq ""} {
    set south_span [odb::dbStringProperty_find $block south_pin_span]
    set south_region [expr {$south_span eq "NULL" ? "bottom:*" : "bottom:[$south_span getValue]"}]
    set_io_pin_constraint -pin_names $south_pins -region $south_region
    place_pins -hor_layers $west_pin_layer -ver_layers $south_pin_layer
} else {
    # A grade keeps the released block's south pins, each with the place and status that it has there.
    set pin_file [open $south_pin_file]
    set listed {}
    foreach line [split [read $pin_file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x y width height status
        if {$name ni $south_pins} { error "$south_pin_file names $name, which is no south pin" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus $status }
        lappend listed $name
    }
    close $pin_file
    foreach name $south_pins {
        if {$name ni $listed} { error "$name is missing from $south_pin_file" }
    }
}
