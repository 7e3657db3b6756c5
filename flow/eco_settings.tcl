# KIT UPDATE
set kit_dir build/kit
set banned_patterns {*xp33*}
set banned_sequential_vts {SL}               ;# flops, scan flops, latches and clock gates of these Vts
set capacitance_layers {M1 M2 M3 M4 M5}
set capacitance_scale 1.15

# ECO
set eco_start 9_final
set eco_stage 10_eco
set eco_setup_margin 0                       ;# ps
set eco_hold_floor 3                         ;# ps of hold on extracted wires under which the repair runs, as for the base
set eco_rounds 2
# The repair's measure counts the macros, which take half of the 58-step core. The base ends at 79%
# (58% of the rows), and the grown replacements take the ECO past the base's 80% bound, so the ECO
# may fill the rows to about 70% (85%).
set eco_max_utilization 85
