# ============================================================================
# settings.tcl
# Layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------

set design_name        pampas_mie
source tools/hooks.tcl
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set build_dir          [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/pampas_mie"}]
set func_sdc           constraints/pampas_mie_func.sdc
set shift_sdc          constraints/pampas_mie_shift.sdc

# The tree, routing and the ECO time the scan enable as a free input, so that
# repair buffers its net and mends hold on the shift paths. Sign-off and the
# final reports hold it by mode, and so does placement, whose worst slack went
# from 0 to -54 ps with it free. Its input delay counts from clk, so its paths
# into the ring node's flops are left out.
set flow_free_ports    {scan_en}
proc read_flow_sdc {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports $::flow_free_ports]
    set_false_path -from [get_ports $::flow_free_ports] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set vt_tags            {L R SL}
set lib_dir            $platform_dir/lib/NLDM
set macro_masters      {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}

set lib_files {}
foreach tag $vt_tags {
    set vt ${tag}VT
    lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_lib_files    [lmap master $macro_masters { set path $lib_dir/$master.lib }]

# Fast corner for hold; the SRAMs have one view, read at both corners
set fast_lib_files {}
foreach tag $vt_tags {
    set vt ${tag}VT
    lappend fast_lib_files $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
                           $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
                           $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
                           $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                           $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [lmap tag $vt_tags { set path $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs         [lmap master $macro_masters { set path $platform_dir/lef/$master.lef }]
set rc_script          $platform_dir/setRC.tcl

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# platform bars the xp and x1p sizes to ease pin access. Synthesis also leaves
# out the scan flops, which come from the scan swap and are sized in repair,
# and the full adder, whose sum output made three-input XORs of 110 to 130 ps
# in the hash lanes' product trees that placement could not repair.
set dont_use_cells     {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx* *SDFL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set synth_dont_use     [concat $dont_use_cells *SDFH* FAx1_ASAP7_75t_*]

# SLVT is held below this share of the cells
set slvt_max_share     0.25

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze, in um, as derived in the floorplan document,
# section 1. The ratio and the starting utilization are the targets that it
# was sized for, and the floorplan check holds the placement to them.
set site_name          asap7sc7p5t
set die_area           {0 0 339.174 271.350}
set core_area          {1.350 1.080 337.824 270.270}
set aspect_ratio       1.25
set target_util        0.56
set tap_area_margin    0.010
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set macro_halo         1.5
set macro_channel      18.0
set macro_gap          4.0
set macro_y_grid       2.16
set macro_via_layer    M5
set edge_band          15.0
set east_tooth_height  100.0
set edge_row_min       14.0
set hold_buffer_area   0.25
set hold_buffers_pin   5
set io_layer_hor       M4
set io_layer_ver       M5
set min_route_layer    M2
set max_route_layer    M7

# Macro groups: master, instance pattern, side of the core, and whether the
# group opens columns of its own or fills those of the groups before it
set macro_groups {
    write_buffer  fakeram7_64x256    *write*      west    own
    read_buffer   fakeram7_64x256    *read*       west    own
    pad_queue     fakeregfile_128x64 *            center  own
    cache_data    fakeram_256x128    *            east    own
    tag_store     fakeram7_128x64    *            east    fill
    root_store    fakeram_256x64     *            east    fill
}

# Placement guides: instance pattern and box in shares of the core
set placement_guides {
    ring_node    u_ring_node.*    {0.30 0.90 0.48 1.00}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_pitch           5.4
set m6_width           0.576
set m6_pitch           5.4
set m7_width           0.544
set m7_pitch           10.8
set m8_width           2.0
set m8_pitch           6.48
set m9_width           2.0
set m9_pitch           6.48
set macro_m5_width     0.312
set macro_m5_pitch     2.16
set macro_grid_halo    0.5
set m6_m7_cut_pitch    0.078
set m7_m8_cut_pitch    0.114
set m8_m9_cut_pitch    0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set ring_chain         15
set ring_clock_port    ring_clk
set core_clock_port    clk
set scan_default       SDFHx1_ASAP7_75t_R
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set spare_logic        {NAND2x1_ASAP7_75t_R 12 NOR2x1_ASAP7_75t_R 12 INVx1_ASAP7_75t_R 12 AOI22x1_ASAP7_75t_R 8}
set spare_flops        {DFFHQNx1_ASAP7_75t_R 8}
set spare_sites        {order_table *u_order_table* ring_node *u_ring_node*}
set setup_margin       0
set clock_wire_layer   M5


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set trunk_buffer          BUFx16f_ASAP7_75t_SL
set trunk_stages          4
set trunk_width           4
set trunk_layers          M6-M7
# No BUFx4 in the tree: one took 63 ps to drive a gated branch of the read
# responses, which set the latest arrival and the port skew
set clock_buffers         {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer     BUFx16f_ASAP7_75t_SL
set clock_gate_cell       ICGx4_ASAP7_75t_SL
set macro_clock_buffer    BUFx8_ASAP7_75t_SL
set clock_max_skew        40
# A sharper edge at the registers makes the tree pick stronger cells, which
# brought the mean arrival from 371 to 349 ps
set clock_max_slew        25
set clock_cluster_size    24
set hold_margin           2
set hold_delay_cells      {*/HB*xp67_ASAP7_75t_*}

# Limits of the clock check at SS, in ps
set clock_insertion_limit 380
set clock_skew_limit      60
set clock_port_window     30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_threads         8
set route_adjustment      0.10
set route_wide_late_nets  2
set route_repair_rounds   3
set route_setup_allowance 17
set route_seed            0
set eco_hold_beyond       2

# Setup margin of the last repair, on extracted wires
set eco_setup_margin      20

# A trial run accepts overflow and routes in detail even where setup misses on
# the global routes, for a bounded time, to try the later stages. Its figures
# do not count.
set route_trial           [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
set route_trial_seconds   900

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

set fill_cells            [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
set rcx_rules             $platform_dir/rcx_patterns.rules
set gds_files             [lmap tag $vt_tags { set path $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set gds_allow_empty       {fakeram.*|fakeregfile.*}
set klayout_tech          $platform_dir/KLayout/asap7.lyt
