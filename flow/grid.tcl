source flow/common.tcl
open_design 1_floorplan

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps over cells and macros alike, M8 and M9 for power alone with the
# block pins on M9. The rails are joined along their length, as in the platform's own grid, since a
# lone V1 under each strap breaks the kit's corner spacing of V1 beside the router's vias.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach layer {M5 M6 M8 M9} {
    set strap [set pdn_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the upper mesh is reached from the M5 straps. Stock via arrays
# above M5 break the cut spacing of the kit, so the cut pitch is set by hand. A full-width stack
# would leave pads on M6 as tall as the M8 strap, over the kit's largest M6 width of 0.64 um, so
# the stack keeps to a few rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $pdn_m8_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each macro draws about 9 mA, far more than the cells around it, so it gets straps of its own.
# Wide M5 straps cross its M4 supply pins and reach M8 in stacks of their own. A grid that stacks
# from M5 to M8 clears the core's M6 straps over the macro, so it draws M6 straps again, shifted to
# the core's M6 pitch from the macro's own origin. One grid is made for each macro for that reason.
# The grids take no halo, because the macro columns abut in pairs and a halo lets each grid clip
# its neighbour's straps. The instance option takes a regular expression, so the name is escaped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_pitch [dict get $pdn_m6 pitch]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set macro_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set m6_offset [expr {fmod($core_y0 + [dict get $pdn_m6 offset] - $macro_y0, $m6_pitch)}]
    if {$m6_offset < 0} { set m6_offset [expr {$m6_offset + $m6_pitch}] }
    set grid macro_[incr macro_count]
    define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {\W} [$inst getName] {\\&}]\$"] -halo 0
    add_pdn_stripe -grid $grid -layer M5 -width [dict get $pdn_macro_m5 width] \
        -spacing [dict get $pdn_macro_m5 spacing] -pitch [dict get $pdn_macro_m5 pitch] \
        -offset [dict get $pdn_macro_m5 offset]
    add_pdn_stripe -grid $grid -layer M6 -width [dict get $pdn_m6 width] -spacing [dict get $pdn_m6 spacing] \
        -pitch $m6_pitch -offset $m6_offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows $pdn_macro_stack_rows
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid
