# UPDATED KIT
# The 1 GHz grade is built from synthesis on the updated kit: Liberty without the banned cells, and the
# raised M1 to M5 capacitance in the router's layer RC and in the extraction rules.
source flow/eco_settings.tcl
rename lib_files installed_lib_files
proc lib_files {corner} {
    lmap file [installed_lib_files $corner] { file normalize $::kit_dir/lib/[file tail $file] }
}
set layer_rc_script $kit_dir/setRC.tcl
set extraction_rules $kit_dir/rcx_patterns.rules
set flow_sdc constraints/fast_flow.sdc
set views_sdc constraints/fast_views.sdc

# CELLS BARRED
# The updated Liberty has no xp33 cell and no SLVT sequential cell, but the LEFs still hold them, so
# they are barred by name as well.
lappend dont_use {*}[lmap pattern $banned_patterns { string cat $pattern _ASAP7_75t_* }]
lappend dont_use {*}[lmap type {DFF* SDF* DHL* DLL* ICG*} { string cat $type _ASAP7_75t_SL }]

# FLOORPLAN
# Release 1.3's outline: 58 steps give the 83.484 x 125.28 um core and the 87.804 x 129.6 um die.
set core_height_steps 58

# PINS
# Release 1.3's south pins, from its DEF by scripts/compare_pins.py (make fast-pin-file).
set south_pin_file flow/fast_south_pins.txt

# CLOCK TREE
# A macro buffer hung three levels above its leaf read up to 40 ps earlier once routed than on the
# placement estimates that chose it, which took two tables outside the 30 ps window.
set macro_clock_levels {0 1}                ;# parent and grandparent of the nearest leaf

# REPAIR
set setup_margin 25
