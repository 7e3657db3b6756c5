# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set cell_gds [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set stream_tech $platform_dir/KLayout/asap7.lyt        ;# holds the layer map for the GDS
set site asap7sc7p5t
set layer_rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set flow_sdc constraints/flow.sdc
set views_sdc constraints/views.sdc

# LIBRARIES
# LVT is named first and is the only Vt whose sequential library is read, so flops and clock gates are LVT.
set logic_vts {L R SL}
proc lib_files {corner} {
    set dir $::platform_dir/lib/NLDM
    set vt_names {L LVT R RVT SL SLVT}
    set files {}
    foreach vt $::logic_vts {
        set name [dict get $vt_names $vt]
        lappend files $dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
        if {$vt eq "L"} { lappend files $dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib }
    }
    # The macros have a typical view only; the constraints derate it.
    foreach master $::macro_masters { lappend files $dir/$master.lib }
    return $files
}

# CELLS BARRED
# Functions that the kit has in one weak drive only (all but the last eight only as xp33). No timing
# repair and no later size change can replace such a cell, and the kit update removes the xp33 ones.
set weak_only_cells {
    A2O1A1Ixp33 AOI222xp33 AOI311xp33 AOI321xp33 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33
    OAI222xp33 OAI311xp33 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
    A2O1A1O1Ixp25 AOI322xp5 HAxp5 MAJIxp5 NAND5xp2 NOR5xp2 OAI211xp5 OAI221xp5
}
set dont_use [lmap name $weak_only_cells { string cat $name _ASAP7_75t_* }]

# DFFHQx4 has no scan twin and the scan swap replaces no set, reset or low-enable flop, so these are
# barred. Scan flops come only from that swap.
lappend dont_use DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* DFFL*_ASAP7_75t_*

# SYNTHESIS
set num_tables 13

# FLOORPLAN
set core_aspect 1.5                          ;# long side over short side
set core_long_side west
set target_utilization 0.46                  ;# cell area over core area less macros
set utilization_window {0.45 0.47}
set core_outline {}                          ;# fixed core width and height in um; empty sizes the core
set core_height_steps {}                     ;# empty takes the step nearest the target
if {[info exists ::env(CORE_HEIGHT_STEPS)]} { set core_height_steps $::env(CORE_HEIGHT_STEPS) }
set core_margin 2.16                         ;# die edge to core edge, room for pins
set row_height 0.270
set site_width 0.054

# MACROS
set table_pattern {gen_table\[[0-9]+\]\.u_table\.u_ram\.u_macro}
set checkpoint_pattern {u_queue\.gen_checkpoint\[[0-9]+\]\.u_ram\.u_macro}
set train_pattern {u_queue\.gen_train\[[0-9]+\]\.u_ram\.u_macro}
set macro_halo 1.08                          ;# placement keep-out round each macro
set macro_grid 0.048                         ;# M4 track pitch; an origin on it puts every macro pin on a track
set macro_stack_gap 0.072                    ;# M4 wide-metal spacing between stacked macros off the grid
set macro_pin_strip {-0.01 0.11}             ;# M5 keep-out over the pin edge, um inward from the edge
set macro_orientations {R0 MY}
set foot_block_height 2.7                    ;# rows under a column's foot below this are blocked
set column_edge north                        ;# core edge that the columns stand on

# Arrangements west to east: gaps between macro faces in um, and columns of tables (T), checkpoints
# (C) and training-field macros (F) from the north edge down. Budgets and strap positions are derived
# in doc/plan.rst and the runs compared in runs/floorplan.rst.
set arrangements {
    six_north {
        {gap 18.24}
        {column {C0 C1 C2 F0} R0}
        {column {T0 T1 T2} MY}
        {gap 5.76}
        {column {T3 T4 T5} R0}
        {column {T6 T7 T8} MY}
        {gap 5.76}
        {column {T9 T10 F1} R0}
        {column {T11 T12 F2 F3} MY}
    }
    six_band {
        {gap 19.68}
        {column {C0 C1 C2 F0} R0}
        {column {T0 T1 T2} MY}
        {gap 4.80}
        {column {T3 T4 T5} R0}
        {column {T6 T7 T8} MY}
        {gap 5.04}
        {column {T9 T10 F1} R0}
        {column {T11 T12 F2 F3} MY}
        {south_pins 2 5}
    }
    six_open_band {
        {gap 18.24}
        {column {T12 C0 C1 C2} R0}
        {column {T0 T1 T2} MY}
        {gap 5.76}
        {column {T3 T4 T5} R0}
        {column {T6 T7 T8} MY}
        {gap 5.76}
        {column {T9 T10 F0} R0}
        {column {T11 F1 F2 F3} MY}
    }
}
set macro_arrangement six_north
if {[info exists ::env(MACRO_ARRANGEMENT)]} { set macro_arrangement $::env(MACRO_ARRANGEMENT) }

# PINS
set core_side_edge west                      ;# edge of the req_, rsp_, res_ and rdr_ pins
set west_pin_file flow/west_pins.txt
set west_pin_layer M4
set south_pin_layer M5
set south_pin_file {}                         ;# empty leaves the south pins to the pin placer
set south_pin_span_min 0                     ;# um, for a span under a gap
set pin_depth 0.24

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_halo 1.08

# POWER GRID
set pdn_rail_width 0.018
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set pdn_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set pdn_m8_stack_rows 4                      ;# cut rows from M5 up to M8, so the M6 and M7 pads stay narrow
set pdn_macro_m5 {width 0.312 spacing 0.072 pitch 1.6 offset 0.788}   ;# from the macro origin, clear of the pin strip
set pdn_macro_stack_rows 8                   ;# M6 and M7 pads 0.6 um tall, under the 0.64 um limit

# SCAN
set scan_master_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains {clk 7 cfg_clk 1}            ;# chains per clock, numbered in this order
set sync_pattern {*_sync.stage*}             ;# flops of the bpu_sync synchronizers
# Flops that a reset sets, by their synthesized type, or by name where synthesis folds the reset into
# the data; a chain ends on one of them.
set scan_end_flops {*$_SDFF_* *$_SDFFE_* u_regs.reg_rdata*}
set scan_strip_width 20                      ;# width of one north or south run of a chain
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
set scan_leaf_change 20                      ;# um of link wire that a change of clock leaf is worth

# PLACEMENT
set place_density 0.62
set place_pad_left 1
set place_pad_right 1

# REPAIR
# The tree's and the global route's estimates read setup 12 to 19 ps below the routed extraction at
# the worst ends, so setup repair keeps no margin of its own (runs/correlation.rst).
set slew_margin 10                           ;# percent
set cap_margin 10                            ;# percent
set setup_margin 0                           ;# ps
set repair_max_utilization 80                ;# percent

# CLOCK TREE
# SLVT buffers from x8 to x24 and leaves of up to 32 flops keep the insertion near 210 ps at SS
# (runs/clock_tree.rst). Clock gates and flops stay LVT.
set macro_clock_pins {rclk wclk}
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 50                ;# um
set clock_max_skew 25                        ;# ps
# Lead of each macro's clock over the flops that feed it, in ps on placement estimates. The queue
# macros capture port paths and get none.
set macro_clock_lead {fakeregfile_128x64 10 fakeregfile_64x64 0}
set macro_clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set macro_clock_levels {0 1 2}              ;# parent, grandparent and great-grandparent of the nearest leaf
# Hold is repaired only at ends under this margin, on estimates after the tree and at global route
# and on extracted wires after routing. At the 300 worst hold ends of release 1.1 the estimates read
# within 0.1 ps of the extraction at the median and at most 5.2 ps above it. The ends that they
# leave short are repaired on the routed wires, which the flow extracts as sign-off does.
set clock_hold_margin 3                      ;# ps

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25                    ;# share of each layer's tracks held back in global route
set route_repair_rounds 2                    ;# repairs on extracted wires, each routed again
set route_hold_floor 3                       ;# ps of hold on extracted wires under which they run

# FILL
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# SPARE CELLS
# One cluster's gates by kind, cell and count. The libraries that the flow reads have no MUX2, so
# each AO22 has an inverter (muxinv) for its select.
set spare_prefix spare_
set spare_mix {
    nand2   NAND2x1_ASAP7_75t_R   3
    nor2    NOR2x1_ASAP7_75t_R    3
    inv     INVx2_ASAP7_75t_R     3
    buf     BUFx2_ASAP7_75t_R     2
    aoi22   AOI22x1_ASAP7_75t_R   2
    oai22   OAI22x1_ASAP7_75t_R   2
    ao22    AO22x1_ASAP7_75t_R    2
    muxinv  INVx1_ASAP7_75t_R     2
}
set spare_high_kinds {nand2 nor2 oai22}      ;# inputs on the high tie, all others and the flop's D low
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_flop [dict get $scan_master_map DFFHQNx1_ASAP7_75t_L]
set spare_flop_count 1                       ;# per cluster
set spare_clock clk
set spare_share 0.01                         ;# of the cell area when the spares are added
set spare_cluster_rows 6
set spare_search 5.0                         ;# um from a grid point to the centre of its cluster

# SPEED GRADE
# A grade's own settings follow and replace those that it names.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { source flow/$::env(GRADE)_settings.tcl }
