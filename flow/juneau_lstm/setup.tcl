# ============================================================================
# setup.tcl : juneau_lstm flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design    juneau_lstm
set build_dir build/juneau_lstm
if {[info exists ::env(TOP_BUILD_DIR)]} { set build_dir $::env(TOP_BUILD_DIR) }
set sdc_file  sdc/juneau_lstm.sdc
set threads   4
set platform  $::env(FLOW_HOME)/platforms/asap7
set block     lstm_partition

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# BLOCK_VIEWS names the folder of the partition's LEF and Liberty views, the
# partition's own once they exist. Without it the first abstract serves.
set block_views $build_dir/abstract
if {[info exists ::env(BLOCK_VIEWS)]} { set block_views $::env(BLOCK_VIEWS) }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first: it sets the units and gives the flops and clock buffers.
set flavours {LVT RVT SLVT}
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_libraries {corner} {
    global platform flavours releases block block_views
    set files {}
    foreach flavour $flavours {
        dict for {group release} $releases {
            set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib
            if {[file exists $name.gz]} { append name .gz }
            lappend files $name
        }
    }
    lappend files $block_views/${block}_$corner.lib
    return $files
}

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap tag {L R SL} { string cat $platform/lef/asap7sc7p5t_28_ ${tag} _1x_220121a.lef }]
set memory_lefs [list $block_views/$block.lef]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The reset synchronizers need the one flop with an asynchronous clear.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partition origins snap to the site width and the M5 pin track together
# (0.432 um) and to the row height. The strip width snaps to the nearest step
# and the spine down to whole rows (11.88 um), inside the 12 um channel
# limit; snapped up it stood at 12.15 um. Snapped down on the layouts of run
# top_backend_7 it overflowed, which the 40 um strip has since cured (run
# top_backend_27), and flat timing met it once the flow timed the ports
# against the engine's mean too (run top_backend_28). The column pitch is
# 570 such steps and 81 pitches of
# the M7 straps, so that every partition meets the same M7 crossings and its
# drop run holds for all eight; it leaves a gap of 4.0 um between columns.
# The west strip is 40 um: at 30 um, the h ports together put 1,020 nets
# across the strip's width above the spine against 922 tracks (run
# top_backend_18); at 40 um the top routed with 1,267 tracks of overflow
# after the tree, against 2,384 at 30 um with the h ports spread.
set site          asap7sc7p5t
set site_width    0.054
set row_height    0.27
set pin_pitch     0.048
set west_strip    40.0
set column_pitch  246.24
set spine_height  12.0
set columns       4
set row_min_width 14.0
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  20
set min_layer     M2
set max_layer     M7

# ----------------------------------------------------------------------------
# First partition abstract
# ----------------------------------------------------------------------------
set block_width     241.0
set block_height    151.0
set block_pin_layer M5
set block_pin_depth 0.48
set block_pin_pitch 1.056
set block_m6_width  0.288
set block_m6_space  0.096
set block_m6_pitch  5.4
set block_m6_offset 0.513

# West-edge spans of the stream ports (um from the die's lower edge), and
# the least distance between pins of a layer (um). Left to follow their
# cells, the x and weight ports and the scan inputs stood within 62 um
# beside the spine, one every 0.29 um, and the hold cells of their paths
# crowded that part of the strip past what the router could close in the
# routed ECO. The h ports stand together below the x ports, so that
# h_tready reaches the output stage's 69 flops within 48 um; left to
# follow the entries they spread over 220 um of the edge (run
# top_backend_16).
set port_pitch 1.2
set port_spans {
    {h_tvalid h_tready h_tlast h_tdata[*]}       46.0  94.0
    {x_tvalid x_tready x_tlast x_tdata[*]}       95.0 160.0
    {wt_tvalid wt_tready wt_tlast wt_tdata[*]}  170.0 300.0
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 and M9 pairs repeat eight times a bump pitch, so every bump sits over
# the same pattern of straps. M7 pairs at 3.04 um keep every point of a
# partition's M6 straps within 1.52 um of a crossing of its net, and the
# column pitch holds a whole number of them.
set supply_volts 0.63
set rail_width   0.018
set m7_width     0.544
set m7_pitch     3.04
set m8_width     1.6
set m8_pitch     6.25
set m9_width     1.6
set m9_pitch     6.25
set m6_m7_cut    0.08
set m8_m9_cut    0.114

# Bumps: checkerboard, VDD where column and row indices add to an even number
set bump_pitch   50.0
set bump_first   25.0
set bump_size    16.0

# ----------------------------------------------------------------------------
# Power estimate for IR
# ----------------------------------------------------------------------------
# Peak power of a partition is the SRAM figures of its 16 macros and an
# estimate of its logic at the dense-activation timestep.
set macro_power   {fakeram_256x128 {8 2.0e-3} fakeram_256x64 {4 1.5e-3} fakeregfile_64x64 {4 3.0e-3}}
set block_logic_w 20.0e-3
set top_logic_w   10.0e-3
set ir_limit_pct  2.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set place_density   0.55
set spine_halo      0.5
set max_wire_length 120
set grt_adjustment  0.25

# Layer range for the spine's long nets, empty for none. M4-M6 on nets over
# 60 um lowered overflow but lost setup slack on the broadcast.
set spine_layers    {}
set spine_min_span  60

# Spine registers by name: pattern with the index, and the bits a column
# (modulo: partition index; empty: no column). The west reset stages have
# none, and the first index of every other name is its column.
set spine_scope  u_spine_pipeline
set spine_fanout 16
set spine_rules {
    {^(?:u_top_reset|reset_west|core_in_reset)} {}
    {^column_bc_value\[(\d+)\]}               8
    {^column_bc_column\[(\d+)\]}              10
    {^column_wl_element\[(\d+)\]}             2
    {^column_wl_target\[(\d+)\]}              3
    {^column_wl_address\[(\d+)\]}             8
    {^column_wl_data\[(\d+)\]}                128
    {^partition_wl_valid\[(\d+)\]}            modulo
    {\[(\d+)\]}                               1
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Sixteen chains, each two partition chains and then a segment of top flops
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable      scan_en
set scan_chains      16
set scan_band        10.0
set scan_port_buffer BUFx4_ASAP7_75t_L

# The hold flops after each reset's asynchronous part are the first stages
# of synchronizers, so no segment may end on them.
set synchronizer_pattern {^u_clock_reset\.(core|reg)_hold}
