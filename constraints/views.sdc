# The timing model can take an input's driving cell into every arc from it, the clock's too, so the views are written without one.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

# The flow's constraints leave scan_en free, so the models also carry the arcs of the shift mode.
source [file join [file dirname [info script]] flow.sdc]

rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
