source flow/settings.tcl

# One spare that the revision uses and one that it leaves.
set cleared {spare_3_nand2_0 spare_10_inv_0}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(SOURCE)
set block [ord::get_db_block]
foreach name $cleared {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in $::env(SOURCE)" }
    if {![$inst isDoNotTouch]} { error "$name has no dont_touch to clear in $::env(SOURCE)" }
    $inst setDoNotTouch 0
}
write_db $::env(RESULT)
