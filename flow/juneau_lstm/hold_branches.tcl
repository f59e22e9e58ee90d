# ============================================================================
# hold_branches.tcl : hold repair of the port paths in two modes
# ============================================================================
# Sourced by route.tcl and eco.tcl.
#
# The repair weighs setup only in the mode whose constraints are loaded, and
# shift mode has a period of 10 ns: its hold pass once padded the operating
# port paths a second time and left them 100 ps short of setup. Before the
# shift pass every net on a path that misses or nearly misses setup in
# operation, and every cell on it, is therefore held untouched.
proc guard_operating_setup {slack_limit} {
    set nets {}
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max $slack_limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach ref [get_property $path points] {
            set pin [get_property $ref pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { dict set nets [get_full_name $net] {} }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} { dict set cells [get_full_name $cell] {} }
        }
    }
    set guarded [concat [get_nets [dict keys $nets]] [get_cells [dict keys $cells]]]
    set_dont_touch $guarded
    return $guarded
}

# Hold repair in operation, then in shift mode with the operating setup
# guarded; ends with the operating constraints loaded.
proc repair_hold_both_modes {operating hold_margin slack_limit} {
    read_mode_constraints $operating
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -hold -hold_margin $hold_margin
    set guarded [guard_operating_setup $slack_limit]
    puts "held for the shift pass: [llength $guarded] nets and cells"
    read_mode_constraints shift
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch $guarded
    read_mode_constraints $operating
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A hold miss on a port path whose last gates are shared
# with a long path cannot be padded at its endpoint without a setup miss:
# h_tready reaches the output stage's count both through one gate and through
# five. Here each miss is padded before the load pin of its path that has the
# most setup slack through it, so that only the short branch is slowed.
#
# Each delay cell is kept only if the slow-corner setup slack through the
# padded pin stays at the margin, as the timer gives it after the insertion.

set hold_pad_cell   HB1xp67_ASAP7_75t_L

# Pins whose setup slack is within this much of the best count as equal, and
# the one nearest the endpoint is padded: a pin at the input buffer of a port
# lies in the crowded west edge, the endpoint's own pin further in (ps).
set hold_pad_tie    1.0

proc pin_location_um {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Slow-corner setup slack through a pin, in ps; a large figure where no
# constrained path passes
proc setup_slack_through {pin} {
    set paths [find_timing_paths -path_delay max -corner SS -through $pin]
    if {[llength $paths] == 0} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

# Hold slack of an endpoint at a corner, in ps
proc hold_slack_at {end corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -to $end]
    if {[llength $paths] == 0} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

# Pads the hold misses of one corner under the loaded mode, one delay cell
# at a time, each kept only while the slow-corner setup slack through the
# padded pin stays at the margin; returns the number of delay cells inserted
# and the misses left.
proc pad_hold_branches {corner margin setup_margin} {
    global hold_pad_cell hold_pad_tie
    set inserted 0
    set left {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
        set end   [get_property $path endpoint]
        set candidates {}
        foreach ref [get_property $path points] {
            set pin [get_property $ref pin]
            if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_register_clock]} continue
            lappend candidates [list $pin [setup_slack_through $pin]]
        }
        set best ""
        set best_slack -1e9
        foreach candidate $candidates {
            set best_slack [expr {max($best_slack, [lindex $candidate 1])}]
        }
        foreach candidate $candidates {
            if {[lindex $candidate 1] >= $best_slack - $hold_pad_tie} { set best [lindex $candidate 0] }
        }
        set slack [hold_slack_at $end $corner]
        if {$best ne ""} {
            lassign [pin_location_um $best] x y
            while {$slack < $margin} {
                set cell [insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $best] -location [list $x $y] \
                              -buffer_name hold_branch -net_name hold_branch]
                if {[setup_slack_through $best] < $setup_margin} {
                    remove_buffers [list $cell]
                    break
                }
                incr inserted
                set slack [hold_slack_at $end $corner]
            }
        }
        if {$slack < $margin} {
            if {$best eq ""} {
                lappend left [format "%s %.1f ps (no pin to pad)" [get_full_name $end] $slack]
            } else {
                lappend left [format "%s %.1f ps (setup through %s %.1f ps)" [get_full_name $end] $slack \
                                  [get_full_name $best] [setup_slack_through $best]]
            }
        }
    }
    return [list $inserted $left]
}
