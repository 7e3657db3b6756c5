source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# VIA RESISTANCE
# Extraction reads a cut's resistance from the technology, where the kit's LEF gives none, so the
# platform's per-cut figures (kilohms in its parasitics script) are set on the cut layers.
set rc_script [open $layer_rc_script]
foreach line [split [read $rc_script] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    }
}
close $rc_script

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
