set core_outline [list [lindex $core_outline 0] [expr {[lindex $core_outline 1] + $row_height}]]
