# ============================================================================
# eco.tcl : juneau_lstm repair on extracted wires, routed ECO
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Routed database and extracted wires
# ----------------------------------------------------------------------------
# One extraction serves both corners: the kit has one set of rules.
read_corners {SS FF}
read_db $build_dir/9_routed.odb
foreach corner {SS FF} { read_spef -corner $corner $build_dir/9_routed.spef }
set_top_layers

set chip [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set log [open $report_dir/10_eco.rpt w]

proc note {text} {
    global log
    puts $log $text
    puts $text
    flush $log
}

proc summary {label} {
    foreach scene {SS FF} {
        note [format "%-22s %-3s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
}

read_mode_constraints shift
summary "shift, routed"
read_mode_constraints func
summary "func, routed"

# ----------------------------------------------------------------------------
# Cells before the edits
# ----------------------------------------------------------------------------
# Nets on a new, resized or moved cell are routed again, all others keep
# their wires.
remove_fillers
set before {}
foreach inst [$chip getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------
# The cells that the tree stage set on placement estimates are completed on
# the extracted wires (backend.tcl), ahead of any repair.
foreach line [balance_partition_clock ""] { note $line }

# ----------------------------------------------------------------------------
# Setup, then what hold still misses
# ----------------------------------------------------------------------------
# The port paths had their hold repair on global routes; on extracted wires
# the electrical limits and then setup go first, by sizing and repeaters, so that the hold repair that
# follows keeps the setup slack that is there. What that leaves in
# operation is padded on the branch of each path with setup room, down to
# no setup margin at all, and the delay cells that paths under the setup
# margin can do without are taken out again (hold_branches.tcl).
source flow/juneau_lstm/hold_branches.tcl

# Slew and load limits first. The scan enable's tree is constant under the
# case analysis of either mode, so its slews are repaired with the test pins
# free: on extracted wires a branch of it read 342 ps at SS, over the cells'
# 320 ps limit, which the sign-off's electrical check holds it to.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10
read_mode_constraints func
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
summary "func, setup repaired"

# Every input port drives a buffer of its own, as the clock tree stage gave
# it. buffer_ports passes by a port that already drives a buffer, and setup
# repair may later take that buffer out: on run top_backend_23, rst_reg_n
# and scan_in[12] were left on logic this way (top sign-off 6). Such a port
# gets the port buffer again here, ahead of the hold repair.
set bare_ports {}
foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|HB)} $master]} { set bare 1 }
    }
    if {!$bare} continue
    set name [get_full_name $port]
    regsub -all {[][]} $name _ base
    insert_buffer -buffer_cell $port_buffer_cell -net $net \
        -buffer_name ${base}_eco_buffer -net_name ${base}_eco_buffered
    lappend bare_ports $name
}
note "input ports given a buffer again: [llength $bare_ports] ([join $bare_ports {, }])"
summary "func, port buffers"
repair_hold_both_modes func $eco_hold_margin $shift_guard
summary "func, hold repaired"
foreach corner {FF SS} {
    lassign [pad_hold_branches $corner $eco_hold_margin 0.0] count left
    note "func $corner: $count delay cells on branches, [llength $left] misses left"
    foreach miss $left { note "  $miss" }
}
summary "func, branches padded"
lassign [trim_hold_padding func $eco_hold_margin $hold_trim_guard $eco_setup_margin] trimmed trim_nets
note "func: [dict size $trimmed] delay cells trimmed from paths under the setup margin at SS"
dict for {name end} $trimmed { note "  $name before $end" }
set sped [speed_hold_padding func $eco_hold_margin $hold_trim_guard $eco_setup_margin]
note "func: [dict size $sped] delay cells on faster flavours on paths under the setup margin at SS"
dict for {name entry} $sped { note "  $name [lindex $entry 0] to [lindex $entry 1] before [lindex $entry 2]" }
summary "func, hold padding trimmed"
read_mode_constraints shift
summary "shift, hold padding trimmed"

# Hold before setup at FF: a hold miss there that no branch could pad
# within its setup slack is padded all the same, since a setup miss at SS
# costs frequency and a hold miss at FF fails at any. The output stage's
# read pointer kept -20.3 ps of hold at FF against 12.9 ps of setup at SS
# (run top_backend_16). At SS the same rule padded the count's shared
# gates for a miss of 2 ps and moved three ends into setup misses, so it
# is left to FF.
foreach mode {func shift} {
    read_mode_constraints $mode
    lassign [pad_hold_branches FF $eco_hold_margin -1e6] count left
    note "$mode FF: $count delay cells where setup cannot pay for them, [llength $left] misses left"
    foreach miss $left { note "  $miss" }
    summary "$mode, hold first"
}
read_mode_constraints func

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell that stood before is locked, so only new cells are legalized.
set locked {}
foreach inst [$chip getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
set added 0
set resized 0
set touched {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] {} }
    }
}
# Nets that a trimmed delay cell joined
foreach name $trim_nets { dict set touched $name {} }
set removed 0
dict for {name entry} $before {
    if {[$chip findInst $name] eq "NULL"} { incr removed }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$chip findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "cells added $added, resized or moved $resized, removed $removed; nets routed again $destroyed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

set_thread_count $route_threads
detailed_route -output_drc $report_dir/10_eco_drc.rpt -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer $via_in_pin_top
set_thread_count $threads

# An edit that the router cannot close is not kept: the ECO's database is
# then the routed one, unchanged, and the report says so.
set stream [open $report_dir/10_eco_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$route_violations > 0} {
    note "ECO route left $route_violations violations: the edits are dropped and the ECO's database is the routed one"
    foreach suffix {odb def v} {
        file copy -force $build_dir/9_routed.$suffix $build_dir/10_eco.$suffix
    }
    close $log
    exit
}
note "ECO route closed with no violation"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $build_dir/10_eco.odb
write_def $build_dir/10_eco.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/10_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/10_eco_layout.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/10_eco_layout.spef }
read_mode_constraints func
summary "func, ECO routed"
read_mode_constraints shift
summary "shift, ECO routed"
close $log
