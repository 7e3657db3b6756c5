set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# WEST EDGE
# Request, response, resolution and redirect bits, north to south in the order of the pin file.
set pin_file [open $west_pin_file]
set west_pins [lsearch -all -inline -not [split [read $pin_file] "\n"] {}]
close $pin_file
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(req|rsp|res|rdr)_} $name] && $name ni $west_pins} { error "$name is missing from $west_pin_file" }
}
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
    if {[$block findBTerm $name] eq "NULL"} { error "$west_pin_file names $name, which is no port" }
    set track_y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_depth / 2}] $track_y] \
        -pin_size [list $pin_depth $pin_width]
    set y [expr {$y - $step}]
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
