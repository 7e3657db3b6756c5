# DRIVERS
# The data inputs keep sign-off's driving cell, so the block's figures give each port's own drive and
# slew. The clock ports get none, because the model leaves a clock's drive out of its insertion and
# arcs, and the figures are held against it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set data_ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set_driving_cell_kept {*}[lrange $args 0 end-1] $data_ports
}

# The flow's constraints leave scan_en free, so the models also carry the arcs of the shift mode.
source [file join [file dirname [info script]] flow.sdc]

rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
