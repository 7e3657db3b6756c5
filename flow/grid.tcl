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

# MACRO GRID
# The core grid's straps run over the macros; this grid only adds the vias to their M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid
