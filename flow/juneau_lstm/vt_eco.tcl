# ============================================================================
# vt_eco.tcl : juneau_lstm last setup misses mended by threshold voltage
# ============================================================================
# The ECO's route and the extraction that follows it move the slack of the
# port paths by a few picoseconds, after the ECO's own repair has run. This
# stage reads the ECO's database with its OpenRCX parasitics and takes each
# setup miss at SS to a faster threshold voltage, one cell of its path at a
# time (RVT to LVT, LVT to SLVT; hold buffers stop at LVT), until it has a
# small margin. Hold buffers that the earlier setup repair took to SLVT go
# back to LVT first. The flavours of a cell share one layout,
# so no wire moves and the parasitics stay valid. A swap stays only where
# it raises the path's slack and leaves the worst hold slack at SS and FF,
# in operation and in shift mode, at the ECO's hold margin or above (or no
# worse than it was, where it was below).

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl

set_thread_count $threads
read_corners {SS FF}
read_db $build_dir/10_eco.odb
foreach corner {SS FF} { read_spef -corner $corner $build_dir/10_eco.spef }
set_top_layers

set chip [ord::get_db_block]
set db   [ord::get_db]
set report [open $build_dir/reports/10_vt_eco.rpt w]

proc note {text} {
    global report
    puts $report $text
    puts $text
    flush $report
}

proc slack_ps {scene kind} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

proc summary {label} {
    foreach scene {SS FF} {
        note [format "%-24s %-3s setup WNS %8.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $label $scene \
            [slack_ps $scene max] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [slack_ps $scene min]]
    }
}

# Worst hold slack (ps) of a mode at SS and FF
proc hold_floor {} {
    expr {min([slack_ps SS min], [slack_ps FF min])}
}

read_mode_constraints shift
summary "shift, before"
set shift_floor [expr {min([hold_floor], $eco_hold_margin)}]
read_mode_constraints func
summary "func, before"
set func_floor [expr {min([hold_floor], $eco_hold_margin)}]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Setup slack (ps) that each mended end is given: sign-off read the port
# paths of run top_backend_24 within 0.6 ps of these parasitics.
set vt_setup_margin 2.0
set faster {R L L SL}

# Hold buffers are never SLVT (specification, Vt mix): the kit's hold
# cells, and the buffers that hold repair inserts, which it names hold*.
proc is_hold_buffer {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc faster_master {inst} {
    global db faster
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} { return "" }
    if {![dict exists $faster $flavour]} { return "" }
    if {[is_hold_buffer $inst] && [dict get $faster $flavour] eq "SL"} { return "" }
    set master [$db findMaster $stem[dict get $faster $flavour]]
    if {$master eq "NULL"} { return "" }
    return $master
}

# Hold buffers back from SLVT
set restored 0
foreach inst [$chip getInsts] {
    if {![is_hold_buffer $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} continue
    set master [$db findMaster ${stem}L]
    if {$master eq "NULL"} { error "no LVT master for [$inst getName] ($name)" }
    note [format "  %-48s %-24s -> %s" [$inst getName] $name [$master getName]]
    $inst swapMaster $master
    incr restored
}
note "hold buffers taken back from SLVT: $restored"
summary "func, hold buffers LVT"

# The cells of a path end's data path, without its launching register
proc path_cells {end} {
    global chip
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [$chip findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# Setup slack (ps) at SS of the worst path to an endpoint, a pin or a port
proc end_slack {endpoint} {
    set ends [find_timing_paths -to $endpoint -path_delay max -scenes SS]
    if {[llength $ends] == 0} { error "no path to [get_full_name $endpoint]" }
    get_property [lindex $ends 0] slack
}

set swaps {}
set rounds 0
while {$rounds < 20} {
    incr rounds
    # The next search frees these path ends: their endpoints and cells are
    # read out first.
    set misses {}
    foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -slack_max $vt_setup_margin] {
        lappend misses [list [get_property $end endpoint] [path_cells $end]]
    }
    if {[llength $misses] == 0} break
    set changed 0
    foreach miss $misses {
        lassign $miss endpoint cells
        set pin [get_full_name $endpoint]
        set slack [end_slack $endpoint]
        if {$slack >= $vt_setup_margin} continue
        foreach inst $cells {
            set master [faster_master $inst]
            if {$master eq ""} continue
            set old [$inst getMaster]
            $inst swapMaster $master
            set after [end_slack $endpoint]
            if {$after > $slack && [hold_floor] >= $func_floor} {
                dict set swaps [$inst getName] [list [$old getName] [$master getName]]
                note [format "  %-48s %-24s -> %-24s %s %.1f -> %.1f ps" [$inst getName] [$old getName] \
                    [$master getName] $pin $slack $after]
                set slack $after
                incr changed
                if {$slack >= $vt_setup_margin} break
            } else {
                $inst swapMaster $old
            }
        }
    }
    if {$changed == 0} break
}
summary "func, swapped"

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The swapped cells lie on operating paths. Should they cost shift mode its
# hold floor, every swap is undone and the stage fails.
read_mode_constraints shift
summary "shift, swapped"
if {[hold_floor] < $shift_floor} {
    dict for {name entry} $swaps {
        [$chip findInst $name] swapMaster [$db findMaster [lindex $entry 0]]
    }
    error [format "shift-mode hold fell to %.1f ps, under %.1f ps: swaps undone" [hold_floor] $shift_floor]
}
read_mode_constraints func
note "cells swapped: [dict size $swaps] in $rounds rounds"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
close $report
