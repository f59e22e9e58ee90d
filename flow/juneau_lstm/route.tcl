# ============================================================================
# route.tcl : juneau_lstm global and detailed routing
# ============================================================================
# ROUTE_STEP global routes the clock-tree database and repairs it on its
# routes. ROUTE_STEP detailed routes the result on the tracks.

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl
source flow/juneau_lstm/port_clock.tcl

set step $::env(ROUTE_STEP)
set_thread_count [expr {$step eq "global" ? $threads : $route_threads}]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
read_corners {SS FF}
read_db $build_dir/[expr {$step eq "global" ? "6_cts" : "7_grt"}].odb
source flow/juneau_lstm/hold_branches.tcl
read_mode_constraints layout
set_top_layers

set chip [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/7_grt_clocks.rpt

# ----------------------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------------------
# M2 carries most pin access and M3 the short hops between rows, so both
# keep more room back than the upper layers.
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment M4-$max_layer $route_adjustment_upper

if {$step eq "global"} {
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_grt_congestion.rpt -verbose

    # ------------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------------
    # The register clock delay set at the tree stays. On global routes the
    # core tree read 100 ps later than extracted after detailed routing,
    # where the two trees met within 20 ps at SS. The port registers'
    # branch gets its length and mix again on these wires first, so that
    # the port paths are repaired as they will stand, and its mix once more
    # when extracted.
    estimate_parasitics -global_routing
    file delete $report_dir/7_port_clock.rpt
    port_clock_resize -global_routing $report_dir/7_port_clock.rpt "global routes"
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

    # Hold cells stay off SLVT, and the shift constraints time the scan links
    # and the test clock on both trees. The port paths get their hold repair
    # here too, the shift pass with the operating setup guarded, and what is
    # left is padded on the branches with setup room (hold_branches.tcl).
    estimate_parasitics -global_routing
    repair_hold_both_modes layout $hold_margin $shift_guard
    foreach corner {FF SS} {
        lassign [pad_hold_branches $corner $hold_margin 0.0] count left
        puts "layout $corner: $count delay cells on branches, [llength $left] misses left"
        foreach miss $left { puts "  $miss" }
    }
    detailed_placement
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Final global route
    # ------------------------------------------------------------------------
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing

    save_stage 7_grt
    report_stage 7_grt
    report_clock_arrivals $report_dir/7_grt_clocks.rpt "on global routes"
    port_clock_report $report_dir/7_port_clock.rpt "after repair" [port_clock_arrivals]
    report_wire_length -summary -global_route >> $report_dir/7_grt.rpt
} else {
    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------
    # The global routes saved with the previous stage are the guides. The
    # partitions' M5 pins are entered along M5 from the spine: a via inside
    # such a pin lands in the partition's M6 obstruction.
    detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer $via_in_pin_top

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    # The kit's LEF has no antenna rules, so the count is expected to be 0.
    set antennas [check_antennas -report_file $report_dir/8_route_antenna.rpt]
    puts "antenna violations: $antennas"

    save_stage 8_route
    set file $report_dir/8_route.rpt
    report_wire_length -summary -detailed_route > $file
    report_design_area                         >> $file
}
