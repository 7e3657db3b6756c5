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
# The core height is a whole number of rows. Columns flush with the north edge keep their pins on
# tracks only if that edge lies on the macro grid too, so their core height is also a multiple of the
# grid; columns standing on the south edge start on the grid at any height. Both are counted in
# nanometres. The height is the step whose utilization lies nearest the target inside the window, the
# long side follows from the aspect ratio, and the core never grows: if the macros do not fit, the
# floorplan stops. A fixed outline is taken as it is, and a netlist outside the window stops it.
set height_step [expr {round($row_height * 1000)}]
if {$column_edge eq "north"} {
    while {$height_step % round($macro_grid * 1000)} { incr height_step [expr {round($row_height * 1000)}] }
}
set height_step [expr {$height_step / 1000.0}]
proc core_utilization {width height} {
    expr {$::cell_area / ($width * $height - $::macro_area)}
}
proc core_size {steps} {
    set height [expr {$steps * $::height_step}]
    set side [expr {$::core_long_side eq "north" ? $height * $::core_aspect : $height / $::core_aspect}]
    set width [expr {floor($side / $::site_width + 1e-6) * $::site_width}]
    list $width $height [core_utilization $width $height]
}
lassign $utilization_window lowest highest
if {[llength $core_outline]} {
    lassign $core_outline core_width core_height
    set utilization [core_utilization $core_width $core_height]
    if {$utilization < $lowest || $utilization > $highest} {
        error [format "%.1f um2 of cells fill %.2f%% of the fixed %.3f x %.3f um core, outside %.0f%% to %.0f%%" \
            $cell_area [expr {100 * $utilization}] $core_width $core_height [expr {100 * $lowest}] [expr {100 * $highest}]]
    }
    set core_height_steps [expr {round($core_height / $height_step)}]
} else {
    if {$core_height_steps eq ""} {
        set best ""
        for {set steps 20} {$steps * $height_step <= 432} {incr steps} {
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
}
set plan [plan_macros $macro_arrangement $core_width $core_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %d steps, %.3f x %.3f um, utilization %.2f%%" \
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
# A column that ends a little short of the opposite core edge leaves a strip beyond its foot too short
# for useful rows, reached only through the gaps beside it. It is blocked for placement.
foreach column $plan {
    lassign $column macros x
    set boxes [lmap inst $macros { $inst getBBox }]
    if {$column_edge eq "north"} {
        set foot [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}]
        set strip [list $core_y0 $foot]
        set rows [expr {$foot - $macro_halo - $core_y0}]
    } else {
        set foot [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]
        set strip [list $foot $core_y1]
        set rows [expr {$core_y1 - $foot - $macro_halo}]
    }
    if {$rows > 1e-6 && $rows < $foot_block_height} {
        set width [lindex [macro_size [lindex $macros 0]] 0]
        odb::dbBlockage_create $block [expr {round(($core_x0 + $x) * $dbu)}] [expr {round([lindex $strip 0] * $dbu)}] \
            [expr {round(($core_x0 + $x + $width) * $dbu)}] [expr {round([lindex $strip 1] * $dbu)}]
        puts [format "Foot strip of %.2f um beyond the column at x %.3f um blocked" $rows $x]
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
if {[llength $south_pin_gap]} {
    # The pin placer takes every second track, so a narrow gap's span grows evenly to south_pin_span_min.
    lassign $south_pin_gap span_x0 span_x1
    set grow [expr {max(0.0, ($south_pin_span_min - ($span_x1 - $span_x0)) / 2)}]
    set span_x0 [expr {$span_x0 - $grow}]
    set span_x1 [expr {$span_x1 + $grow}]
    odb::dbStringProperty_create $block south_pin_span [format "%.3f-%.3f" [expr {$core_x0 + $span_x0}] [expr {$core_x0 + $span_x1}]]
} elseif {[llength $south_pin_columns]} {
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
puts $record "column_edge $column_edge"
puts $record "core_side_edge $core_side_edge"
puts $record [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $record

save_stage 1_floorplan
