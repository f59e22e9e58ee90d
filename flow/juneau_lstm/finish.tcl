# ============================================================================
# finish.tcl : juneau_lstm fill, routed database and timing
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# TT is loaded for the clock pin slew, which is judged there.
read_corners {SS TT FF}
read_db $build_dir/8_route.odb

set chip [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/9_final_clocks.rpt $report_dir/9_final_failing.rpt

# ----------------------------------------------------------------------------
# Register clock trim
# ----------------------------------------------------------------------------
set file [open $build_dir/clock_trim.txt]
foreach line [split [read -nonewline $file] \n] {
    lassign $line name master
    set inst [$chip findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}
close $file

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells put in after routing can break the spacing
# to wires already drawn. Each threshold voltage fills beside its own kind.
set fillers [lmap cell {FILLER FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5} flavour {L L R R SL SL} {
    string cat $cell _ASAP7_75t_ $flavour
}]
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The routed
# ECO starts from it and writes the final database.
write_db  $build_dir/9_routed.odb
write_def $build_dir/9_routed.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/9_routed.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_routed_layout.spef
foreach corner {SS TT FF} { read_spef -corner $corner $build_dir/9_routed_layout.spef }

# ----------------------------------------------------------------------------
# Timing by mode and corner
# ----------------------------------------------------------------------------
set report $report_dir/9_final.rpt
set summary [open $report w]
puts $summary [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
close $summary

foreach mode {func shift} {
    read_mode_constraints $mode
    foreach corner {SS TT FF} {
        set worst {}
        foreach delay {max min} {
            set scene [sta::find_scene $corner]
            lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
        }
        set summary [open $report a]
        puts $summary [format "%-6s %-6s %10.2f %10.2f %10.2f %10.2f" $mode $corner {*}$worst]
        close $summary
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report.$mode
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report.$mode
    }
    report_checks -path_delay min_max -group_path_count 1 -fields {slew capacitance fanout} >> $report.$mode
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report.$mode
    report_clock_arrivals $report_dir/9_final_clocks.rpt "final, $mode mode"

    # Failing setup ends by register or port bus, worst corner
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]} name
        dict incr failing $name
    }
    set file [open $report_dir/9_final_failing.rpt a]
    puts $file "$mode: [tcl::mathop::+ 0 {*}[dict values $failing]] failing setup ends"
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $failing] {
        puts $file [format "  %5d  %s" $count $name]
    }
    close $file
}

report_design_area                          >> $report
report_wire_length -summary -detailed_route >> $report
