source flow/common.tcl
open_design netlist
source flow/macros.tcl

# CELL AREA
# Counted after the scan swap, so the measure holds once scan flops are in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_master_map [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_master_map [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE SIZE
# The core height is a whole number of rows that also lies on the macro grid, so that a column
# flush with the north edge keeps its pins on tracks. Both are counted in nanometres. The height is
# the step whose utilization lies nearest the target inside the window, the width follows from the
# aspect ratio, and the core never grows: if the macros do not fit, the floorplan stops.
set height_step [expr {round($row_height * 1000)}]
while {$height_step % round($macro_grid * 1000)} { incr height_step [expr {round($row_height * 1000)}] }
set height_step [expr {$height_step / 1000.0}]
proc core_size {steps} {
    set height [expr {$steps * $::height_step}]
    set width [expr {floor($height / $::core_aspect / $::site_width + 1e-6) * $::site_width}]
    list $width $height [expr {$::cell_area / ($width * $height - $::macro_area)}]
}
if {$core_height_steps eq ""} {
    lassign $utilization_window lowest highest
    set best ""
    for {set steps 20} {$steps <= 200} {incr steps} {
        set utilization [lindex [core_size $steps] 2]
        if {$utilization < $lowest || $utilization > $highest} continue
        if {$best eq "" || abs($utilization - $target_utilization) < abs([lindex [core_size $best] 2] - $target_utilization)} {
            set best $steps
        }
    }
    if {$best eq ""} {
        error [format "no core height of %.2f um steps gives %.0f%% to %.0f%% for %.1f um2 of cells" \
            $height_step [expr {100 * $lowest}] [expr {100 * $highest}] $cell_area]
    }
    set core_height_steps $best
}
lassign [core_size $core_height_steps] core_width core_height utilization
set plan [plan_macros $macro_arrangement $core_width $core_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %d steps, %.3f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_height_steps $core_width $core_height [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set core_x0 $core_margin
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
foreach column $plan { place_column {*}$column }

# FOOT STRIPS
# A column that ends a little above the south edge leaves a strip under it too short for useful
# rows, reached only through the gaps beside it. It is blocked for placement.
foreach column $plan {
    lassign $column macros x
    set bottom [tcl::mathfunc::min {*}[lmap inst $macros { expr {[[$inst getBBox] yMin] / double($dbu)} }]]
    set rows [expr {$bottom - $macro_halo - $core_y0}]
    if {$rows > 1e-6 && $rows < $foot_block_height} {
        set width [lindex [macro_size [lindex $macros 0]] 0]
        odb::dbBlockage_create $block [expr {round(($core_x0 + $x) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
            [expr {round(($core_x0 + $x + $width) * $dbu)}] [expr {round($bottom * $dbu)}]
        puts [format "Foot strip of %.2f um under the column at x %.3f um blocked" $rows $x]
    }
}

# PIN ACCESS
# M5 is kept off a strip over the pin edge of each macro. A via from M5 onto a pin needs an M4
# patch inside the macro, where it breaks the spacing to the macro's own M4 supply pins, so the
# router reaches every pin along M4 from outside instead.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [lmap edge $macro_pin_strip { expr {round($edge * $dbu)} }] outer inner
foreach inst [concat $tables $checkpoints $trains] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $outer}] [$box yMin] [expr {[$box xMin] + $inner}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $inner}] [$box yMin] [expr {[$box xMax] - $outer}] [$box yMax]
    }
}

# PINS
# The pin placer reads the span of the south pins from the database at every stage.
if {[llength $south_pin_columns]} {
    lassign $south_pin_columns first last
    set span_x0 [expr {$core_x0 + [lindex $plan [expr {$first - 1}] 1]}]
    lassign [lindex $plan [expr {$last - 1}]] macros x
    set span_x1 [expr {$core_x0 + $x + [lindex [macro_size [lindex $macros 0]] 0]}]
    odb::dbStringProperty_create $block south_pin_span [format "%.3f-%.3f" $span_x0 $span_x1]
}
source flow/pins.tcl

# FIGURES
set record [open $build_dir/floorplan.txt w]
puts $record "arrangement $macro_arrangement"
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record "core_height_steps $core_height_steps"
puts $record [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $record

save_stage 1_floorplan
