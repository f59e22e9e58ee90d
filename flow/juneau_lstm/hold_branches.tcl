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
# padded pin stays at the margin. With no setup bound (a margin of -1e5 ps
# or below, the ECO's last step) a cell is kept only while it raises the
# endpoint's hold slack: where the worst hold path to the endpoint passes
# another pin, a cell on this one gains nothing, and the padding would not
# end (run top_backend_19 stopped out of memory). A pin takes at most
# hold_pad_limit cells, since one with no constrained setup path has no
# bound either. Returns the number of delay cells inserted and the misses
# left.
set hold_pad_limit 50

proc pad_hold_branches {corner margin setup_margin} {
    global hold_pad_cell hold_pad_tie hold_pad_limit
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
            set cells 0
            while {$slack < $margin && $cells < $hold_pad_limit} {
                set cell [insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $best] -location [list $x $y] \
                              -buffer_name hold_branch -net_name hold_branch]
                if {[setup_slack_through $best] < $setup_margin} {
                    remove_buffers [list $cell]
                    break
                }
                set padded [hold_slack_at $end $corner]
                if {$setup_margin <= -1e5 && $padded <= $slack} {
                    remove_buffers [list $cell]
                    break
                }
                incr inserted
                incr cells
                set slack $padded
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

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
# Hold repair on global routes, then on extracted wires, can leave a port
# path with more delay than its hold needs in either mode while the same
# path misses setup at SS: x_tdata[20] kept 16 ps of hold slack at FF behind
# five delay cells and missed setup by 3 ps (run top_backend_10). A delay
# cell of the hold repair on the worst setup path of such an endpoint is
# removed where the hold slack through its input, at both corners and in
# both modes, less the cell's delay on that path, stays at the margin and
# the guard. Cells go one at a time, the slowest first, and at most one an
# endpoint a round. The operating mode is timed again after each removal;
# the shift mode's hold paths are read once a round, with its constraints
# loaded, and each removal is taken off those that pass the removed cell.
# Returns the cells removed and the nets that remain from them, whose wires
# must go.
set hold_cell_pattern {^hold(_branch)?[0-9]+$}

# Worst hold path through a pin at a corner: its slack and the arrival at
# each pin, in ps; a large slack and no arrivals where none passes
proc hold_path_through {pin corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -through $pin]
    if {[llength $paths] == 0} { return [list 1e6 {}] }
    set path [lindex $paths 0]
    set arrivals {}
    foreach ref [get_property $path points] {
        dict set arrivals [get_full_name [get_property $ref pin]] [get_property $ref arrival]
    }
    return [list [get_property $path slack] $arrivals]
}

# Delay of a cell from A to Y on a path given by its arrivals; 0 where the
# path does not pass it
proc cell_delay_on {name arrivals} {
    if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} { return 0.0 }
    return [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
}

# Delay cells of the hold repair on the worst SS setup path of each endpoint
# under the setup target, in the loaded mode: endpoint -> {cell ...}
proc trim_candidates {setup_target removed} {
    global hold_cell_pattern
    set found {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max $setup_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach ref [get_property $path points] {
            set pin [get_property $ref pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {![regexp $hold_cell_pattern $name] || [dict exists $removed $name]} continue
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
            lappend cells $name
        }
        if {[llength $cells] > 0} { dict set found [get_full_name [get_property $path endpoint]] $cells }
    }
    return $found
}

proc trim_hold_padding {operating margin guard setup_target} {
    set chip [ord::get_db_block]
    set removed {}
    set nets {}
    for {set round 1} {$round <= 4} {incr round} {
        set candidates [trim_candidates $setup_target $removed]
        if {[dict size $candidates] == 0} break
        set cells [lsort -unique [concat {*}[dict values $candidates]]]
        # The shift mode's hold paths through each cell
        read_mode_constraints shift
        set shift {}
        foreach name $cells {
            foreach corner {FF SS} { dict set shift $name $corner [hold_path_through [get_pins $name/A] $corner] }
        }
        read_mode_constraints $operating
        set count 0
        dict for {end names} $candidates {
            # The slowest cell at SS whose removal keeps hold
            set best ""
            set best_delay 0.0
            foreach name $names {
                if {[dict exists $removed $name]} continue
                set fits 1
                foreach corner {FF SS} {
                    lassign [hold_path_through [get_pins $name/A] $corner] slack arrivals
                    set delay [cell_delay_on $name $arrivals]
                    if {$slack - $delay < $margin + $guard} { set fits 0 }
                    if {$corner eq "SS"} { set slow_delay $delay }
                    lassign [dict get $shift $name $corner] slack arrivals
                    if {$slack - [cell_delay_on $name $arrivals] < $margin + $guard} { set fits 0 }
                }
                if {$fits && $slow_delay > $best_delay} {
                    set best $name
                    set best_delay $slow_delay
                }
            }
            if {$best eq ""} continue
            # Shift paths through the other cells that pass this one lose its delay
            dict for {name corners} $shift {
                dict for {corner entry} $corners {
                    lassign $entry slack arrivals
                    set lost [cell_delay_on $best $arrivals]
                    if {$lost != 0.0} { dict set shift $name $corner [list [expr {$slack - $lost}] $arrivals] }
                }
            }
            set inst [$chip findInst $best]
            foreach pin {A Y} { lappend nets [[[$inst findITerm $pin] getNet] getName] }
            dict set removed $best $end
            remove_buffers [list $best]
            incr count
        }
        puts "hold trim round $round: $count delay cells removed"
        if {$count == 0} break
    }
    set remaining {}
    foreach name [lsort -unique $nets] {
        if {[$chip findNet $name] ne "NULL"} { lappend remaining $name }
    }
    return [list $removed $remaining]
}

# A delay cell that cannot go without breaking hold can still take a faster
# threshold voltage: on x_tdata[20] a BUFx2 of 12 ps at FF could not go from
# 16 ps of hold slack with the margin and guard kept (run top_backend_10).
# Each such cell on the worst SS setup path of an endpoint under the setup
# target takes the next faster flavour (R to L, L to SL) where the hold slack
# through its input, at both corners and in both modes, stays at the margin
# and the guard: timed again in the operating mode, and in shift mode read
# once a round and lowered by the delay that the swap saved on the operating
# path through the cell. One swap an endpoint a round. Returns the swaps.
proc faster_flavour {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
    return $stem[dict get {R L L SL} $flavour]
}

proc speed_hold_padding {operating margin guard setup_target} {
    set db   [ord::get_db]
    set chip [ord::get_db_block]
    set swapped {}
    for {set round 1} {$round <= 4} {incr round} {
        set candidates [trim_candidates $setup_target {}]
        if {[dict size $candidates] == 0} break
        set cells [lsort -unique [concat {*}[dict values $candidates]]]
        read_mode_constraints shift
        set shift {}
        foreach name $cells {
            foreach corner {FF SS} { dict set shift $name $corner [hold_path_through [get_pins $name/A] $corner] }
        }
        read_mode_constraints $operating
        set count 0
        set done {}
        dict for {end names} $candidates {
            foreach name $names {
                if {[dict exists $done $name]} continue
                set inst [$chip findInst $name]
                set old_master [$inst getMaster]
                set new_name [faster_flavour [$old_master getName]]
                if {$new_name eq ""} continue
                set new_master [$db findMaster $new_name]
                if {$new_master eq "NULL"} continue
                set before {}
                foreach corner {FF SS} {
                    lassign [hold_path_through [get_pins $name/A] $corner] slack arrivals
                    dict set before $corner [cell_delay_on $name $arrivals]
                }
                $inst swapMaster $new_master
                set fits 1
                set saved {}
                foreach corner {FF SS} {
                    lassign [hold_path_through [get_pins $name/A] $corner] slack arrivals
                    if {$slack < $margin + $guard} { set fits 0 }
                    dict set saved $corner [expr {[dict get $before $corner] - [cell_delay_on $name $arrivals]}]
                    lassign [dict get $shift $name $corner] shift_slack shift_arrivals
                    if {$shift_slack - [dict get $saved $corner] < $margin + $guard} { set fits 0 }
                }
                if {!$fits} {
                    $inst swapMaster $old_master
                    continue
                }
                dict for {other corners} $shift {
                    dict for {corner entry} $corners {
                        lassign $entry slack arrivals
                        if {[cell_delay_on $name $arrivals] != 0.0} {
                            dict set shift $other $corner [list [expr {$slack - [dict get $saved $corner]}] $arrivals]
                        }
                    }
                }
                set first [$old_master getName]
                if {[dict exists $swapped $name]} { set first [lindex [dict get $swapped $name] 0] }
                dict set swapped $name [list $first $new_name $end]
                dict set done $name 1
                incr count
                break
            }
        }
        puts "hold speed round $round: $count delay cells on faster flavours"
        if {$count == 0} break
    }
    return $swapped
}
