source flow/settings.tcl
source flow/eco_settings.tcl

set eco_dir $::env(ECO_DIR)
set metal_dir $::env(METAL_DIR)
set report_dir $metal_dir/reports
file mkdir $report_dir

# RELEASED DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $eco_dir/$eco_stage.odb
set block [ord::get_db_block]
set start_insts [lsort [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]

# EDIT TABLE
set edits {}
set handle [open flow/metal_edits.txt]
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
    if {[llength $fields] != 3} { error "metal_edits.txt: bad line '$line'" }
    lappend edits $fields
}
close $handle

# PIN MOVES
# Spares and their ties are under dont_touch, which refuses any reconnection, so each instance and net
# is let go for its move and held again after it.
proc move_pin {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} { lappend held $object }
    }
    foreach object $held { $object setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}

set changed [dict create]
set created {}
set used_spares {}
foreach edit $edits {
    lassign $edit inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set changed [$old getName] 1 }
    if {[string match $spare_prefix* $inst_name]} { lappend used_spares $inst_name }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match metal_* $net_name]} { error "net $net_name is not in the database" }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    move_pin $iterm $net
    dict set changed $net_name 1
}
set changed [lsort [dict keys $changed]]
set used_spares [lsort -unique $used_spares]

# CHECKS OF THE EDIT
# A spare must have every pin on logic, and each changed net one driver.
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp "^${spare_prefix}\\d+_(high|low)\$" [$net getName]]} { lappend tie_nets [$net getName] }
}
foreach name $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "$name/$pin is left open" }
        if {[$iterm isInputSignal] && [$net getName] in $tie_nets} { error "$name/$pin is still on its tie [$net getName]" }
    }
}
foreach name $changed {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1} { error "net $name has $drivers drivers" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { error "net $name has no load" }
}

# Every changed net must have its old wires below M6, so that no mask above M5 changes when they go.
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [[$shape getVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} { error "net $name has wire on [$layer getName]" }
    }
}

# OLD WIRES
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set end_insts [lsort [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]
if {$end_insts ne $start_insts} { error "the edit added, removed, moved or resized a cell" }

# RESULTS
write_db $metal_dir/11_edit.odb
write_def $metal_dir/11_edit.def
set handle [open $metal_dir/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle
set handle [open $report_dir/edit.txt w]
puts $handle "pin_moves [llength $edits]"
puts $handle "spares_used [llength $used_spares]"
foreach name $used_spares { puts $handle "spare $name [[[$block findInst $name] getMaster] getName]" }
puts $handle "nets_created [llength $created]"
puts $handle "nets_changed [llength $changed]"
foreach name $changed { puts $handle "net $name" }
close $handle
puts "Metal edit: [llength $edits] pin moves on [llength $used_spares] spares, [llength $changed] nets to route\
    ([llength $created] new)"
