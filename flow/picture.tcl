source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# save_image outside the GUI drops highlights and labels, so the picture is drawn in an offscreen
# GUI session that closes when this script ends.
gui::show {
    # WIRES AND FILL
    # ROUTING=1 draws the signal wires. Without it the signal nets stay on with their wires hidden,
    # so the pins keep their markers.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {![info exists env(ROUTING)] || !$env(ROUTING)} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false

    # COLOURS
    # The GUI has eight highlight groups (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green,
    # 6 dark magenta, 7 blue). Six go to the units, so the checkpoint macros keep the plain macro fill.
    # Only registers and clock gates keep their unit in the name, and the other cells stay grey.
    set units {
        history         6 dark_magenta {^u_history\.}
        trainer         0 green        {^u_train\.}
        queue           2 cyan         {^u_queue\.}
        tables          7 blue         {^gen_table\[}
        {register port} 5 dark_green   {^(u_regs\.|cfg_rst_q)}
        pipeline        4 red          {^(s[1-5]_|rsp_|res_q_|rdr_q_|rst_q|u_sum\.|u_gate_s)}
    }
    set macro_kinds [list \
        $table_pattern      T 3  #de94c9 tables \
        $train_pattern      F 1  #def865 {training fields} \
        $checkpoint_pattern C {} #c9f3a6 checkpoints]

    # CELLS AND MACROS
    # Labels are sized in pixels, and 13 fits three characters across a macro at the image width below.
    set label_size 13
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![[$inst getMaster] isBlock]} {
            foreach {title group color pattern} $units {
                if {[regexp $pattern $name]} { gui::highlight_inst [$inst getName] $group; break }
            }
            continue
        }
        foreach {pattern prefix group color title} $macro_kinds {
            if {![regexp "^$pattern\$" $name]} continue
            regexp {\[([0-9]+)\]} $name -> index
            if {$group ne ""} { gui::highlight_inst [$inst getName] $group }
            set box [$inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            add_label -position [list $x $y] -anchor center -color black -size $label_size $prefix$index
        }
    }

    # LEGEND
    # The key takes three rows in a strip below the die, which the image area takes in. The macro
    # swatches carry the colour seen on the picture, where the highlight blends with the macro fill.
    set keys {}
    foreach {title group color pattern} $units { lappend keys $color $title }
    foreach {pattern prefix group color title} $macro_kinds { lappend keys $color "$prefix $title" }
    set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set key_scale [expr {max(1.0, $die_width / 87.804)}]    ;# columns spread on a wider die
    set index 0
    foreach {color title} $keys {
        set x [expr {$key_scale * [lindex {1 23 55} [expr {$index / 3}]]}]
        set y [expr {-9 - 5 * ($index % 3)}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size $label_size \u25a0
        add_label -position [list [expr {$x + 4}] $y] -anchor "left center" -color white \
            -size $label_size $title
        incr index
    }

    # IMAGE
    # save_image only warns when it cannot write the file.
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set image_width 420
    file delete $env(IMAGE)
    save_image -width $image_width -area [list -3 -22 [expr {$width + 3}] [expr {$height + 3}]] \
        $env(IMAGE)
    if {![file exists $env(IMAGE)]} { error "no picture written to $env(IMAGE)" }
} false
