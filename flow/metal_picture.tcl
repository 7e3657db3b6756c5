source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle

# save_image outside the GUI drops highlights, so the picture is drawn in an offscreen GUI session.
gui::show {
    # WIRES
    # Only the changed nets are drawn, over the cells and macros, with the spare cells in use marked.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    foreach name $changed {
        if {[string match ${spare_prefix}* $name]} continue
        gui::highlight_net $name [expr {[string match metal_* $name] ? 4 : 1}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set used 0
        if {![string match ${spare_prefix}* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match metal_* [$net getName]]} { set used 1 }
        }
        if {$used} { gui::highlight_inst [$inst getName] 2 }
    }

    # LEGEND
    set label_size 13
    set keys {red "new nets" yellow "rewired nets" cyan "spare cells in use"}
    set index 0
    foreach {color title} $keys {
        set y [expr {-9 - 5 * $index}]
        add_label -position [list 1 $y] -anchor "left center" -color $color -size $label_size \u25a0
        add_label -position [list 5 $y] -anchor "left center" -color white -size $label_size $title
        incr index
    }

    # IMAGE
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    file delete $::env(IMAGE)
    save_image -width 420 -area [list -3 -22 [expr {$width + 3}] [expr {$height + 3}]] $::env(IMAGE)
    if {![file exists $::env(IMAGE)]} { error "no picture written to $::env(IMAGE)" }
} false
