# UPDATED KIT
# The derivative is built from synthesis on the updated kit: Liberty without the banned cells, and the
# raised M1 to M5 capacitance in the router's layer RC and in the extraction rules.
source flow/eco_settings.tcl
rename lib_files installed_lib_files
proc lib_files {corner} {
    lmap file [installed_lib_files $corner] { file normalize $::kit_dir/lib/[file tail $file] }
}
set layer_rc_script $kit_dir/setRC.tcl
set extraction_rules $kit_dir/rcx_patterns.rules
set flow_sdc constraints/north_flow.sdc

# CELLS BARRED
# The updated Liberty has no xp33 cell and no SLVT sequential cell, but the LEFs still hold them.
lappend dont_use {*}[lmap pattern $banned_patterns { string cat $pattern _ASAP7_75t_* }]
lappend dont_use {*}[lmap type {DFF* SDF* DHL* DLL* ICG*} { string cat $type _ASAP7_75t_SL }]

# FLOORPLAN
# The outline was sized once at 46% from the trial netlist, 2,376.1 um2 of cells after the scan swap in
# 309 rows and 2,317 sites, and is fixed from then on (doc/plan.rst).
set core_long_side north
set core_outline {125.118 83.430}
set column_edge south

# MACROS
# Ten columns of at most two macros' height stand on the south edge, each listed from that edge up.
# A column on a core edge faces inward, the others stand back to back in pairs, so that every channel
# has the pins of the two columns beside it. Gaps and strap positions are derived in doc/plan.rst and
# the runs compared in runs/north.rst.
set arrangements {
    even {
        {column {T0 T1} MY}
        {gap 8.22}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 8.22}
        {column {T12 F3} R0}
        {column {C0 C1} MY}
        {gap 8.22 south_pins}
        {column {C2 F0} R0}
        {column {F1 F2} MY}
        {gap 8.22}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 8.22}
        {column {T10 T11} R0}
    }
    split {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {T12 F3} R0}
        {column {C0 C1} MY}
        {gap 15.6 south_pins}
        {column {C2 F0} R0}
        {column {F1 F2} MY}
        {gap 6.6}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
    checkpoints_up {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {F2 F3} R0}
        {column {T12 C0} MY}
        {gap 15.6 south_pins}
        {column {F0 C1} R0}
        {column {F1 C2} MY}
        {gap 6.6}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
    fields_centre {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {T12 C0} R0}
        {column {F2 F3} MY}
        {gap 15.6 south_pins}
        {column {F0 C1} R0}
        {column {F1 C2} MY}
        {gap 6.6}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
    by_unit {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {T12 C0} R0}
        {column {C1 C2} MY}
        {gap 15.6 south_pins}
        {column {F0 F1} R0}
        {column {F2 F3} MY}
        {gap 6.6}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
    fields_centre_up {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {T12 C0} R0}
        {column {F2 F3} MY}
        {gap 15.6 south_pins}
        {column {F0 C1} R0}
        {column {C2 F1} MY}
        {gap 6.6}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
    fields_east_channel {
        {column {T0 T1} MY}
        {gap 6.3}
        {column {T2 T3} R0}
        {column {T4 T5} MY}
        {gap 6.3}
        {column {T12 C0} R0}
        {column {F2 F3} MY}
        {gap 14.4 south_pins}
        {column {F0 C1} R0}
        {column {F1 C2} MY}
        {gap 7.8}
        {column {T6 T7} R0}
        {column {T8 T9} MY}
        {gap 6.3}
        {column {T10 T11} R0}
    }
}
set macro_arrangement fields_centre
if {[info exists ::env(MACRO_ARRANGEMENT)]} { set macro_arrangement $::env(MACRO_ARRANGEMENT) }

# PINS
set core_side_edge north
set north_pin_layer M5
set north_pin_pitch 0.72
set north_pin_clearance 0.072                ;# track centre to strap edge
set south_pin_span_min 10.0                  ;# 91 pins on every second M5 track take 8.7 um

# CLOCK TREE
# The tables' buffers hung at the grandparent of their leaves stood 18 to 28 ps ahead on the tree's
# estimates against the 10 ps aim even as x8, the weakest offered, and two tables read 31.8 and
# 32.3 ps ahead once routed, outside the 30 ps window. Weaker buffers are offered first.
set macro_clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
