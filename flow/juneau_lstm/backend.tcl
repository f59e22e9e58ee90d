# ============================================================================
# backend.tcl : juneau_lstm back-end settings, corners and modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
# The slew aim at SS keeps every clock pin under 60 ps at TT. An aim of
# 50 ps added two tree levels and 150 ps of latency, which the port paths
# pay through the derates. The hold margin covers what flat timing loses
# against the partitions' views.
set clock_layer       M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_cells  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_trunk_layers M6-M7
set clock_max_skew    25
set clock_max_slew    55
set clock_slew_limit  60
set setup_margin      10
set hold_margin       10
set eco_setup_margin  5
set eco_hold_margin   3

# Hold slack kept over the margin where the ECO trims delay cells, for the
# wire that a trimmed cell leaves to its load (ps)
set hold_trim_guard   2

# Operating setup slack under which a path's nets and cells are held
# untouched by the shift mode's hold repair (ps)
set shift_guard       150

# The clock trunk crosses the die from the west strip to the far partitions.
# On M6 and M7, driven by the two largest buffers, it came 90 ps earlier at
# SS than on M4 and up with the whole buffer list, and every port path pays
# a tenth of that latency through the derates.
proc set_top_layers {} {
    global min_layer max_layer clock_trunk_layers
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
}

# Ports that buffer_ports leaves out, and their buffer
set unbuffered_ports {clk_scan scan_mode scan_en}
set port_buffer_cell BUFx4_ASAP7_75t_L

# Buffer of the output ports
set output_port_buffer BUFx4_ASAP7_75t_L

# Filler cells, which the netlists leave out
set filler_cells [lmap cell {FILLER FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5} flavour {L L R R SL SL} {
    string cat $cell _ASAP7_75t_ $flavour
}]

# Clock muxes held beside their ports, and the delay at the root of the
# register tree
set clock_mux_cells {
    u_clock_reset.u_core_clock_mux.u_select u_clock_reset.u_core_clock_mux.u_invert
    u_clock_reset.u_reg_clock_mux.u_select  u_clock_reset.u_reg_clock_mux.u_invert
}
set register_clock_mux   u_clock_reset.u_reg_clock_mux.u_select
set core_clock_mux       u_clock_reset.u_core_clock_mux.u_select
set clock_delay_cell     BUFx4_ASAP7_75t_L
set clock_delay_step     10
set clock_delay_limit    80

# Delay in front of each partition's clock pin: the cell, its delay at SS
# there (ps; 25 to 30 in run top_backend_25) and the most cells a pin may take
set partition_delay_cell  BUFx4_ASAP7_75t_L
set partition_delay_step  28
set partition_delay_limit 8
set clock_trim_tolerance 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_threads          8
set route_adjustment_m2    0.30
set route_adjustment_m3    0.20
set route_adjustment_upper 0.10
set via_in_pin_top         M4

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
proc read_corners {corners} {
    global tech_lef cell_lefs memory_lefs
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
}

# ----------------------------------------------------------------------------
# Constraints of one mode on the built tree
# ----------------------------------------------------------------------------
# The clocks, and with them every port delay, go before the next mode is
# read, and so do the exceptions on the ports and the test pins' levels,
# since each mode sets its own.
#
# At the tree stage hold on the port paths is left unrepaired: on placement
# wires the repair padded them by more than the setup budget allowed, so
# they are repaired on global routes and again on extracted wires. The flow
# alone sets this exception, never the constraints.
set port_hold_deferred 0

proc read_mode_constraints {mode} {
    global sdc_file platform dont_use hold_cells clock_layer port_hold_deferred
    delete_clock -all
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -hold -to [all_outputs]
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set ::reference_offsets 1
    read_sdc $sdc_file
    if {$port_hold_deferred} {
        set_false_path -hold -from [all_inputs -no_clocks]
        set_false_path -hold -to [all_outputs]
    }
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $dont_use
    unset_dont_use $hold_cells
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrival at each group of clock pins, per clock and corner, with the
# partitions' internal latency added from their views. Top registers with
# a port path count in the port group as well.
proc clock_pin_groups {} {
    global block
    set registers {}
    set gates     {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master eq $block} continue
        if {[string match ICG* $master]} {
            lappend gates $pin
        } else {
            lappend registers $pin
        }
    }
    set partitions [get_pins -of_objects [get_cells -filter "ref_name == $block"] -filter "name == clk"]
    return [list registers $registers gates $gates partitions $partitions]
}

# Mean of early and late arrival of the rising edge at a clock pin, as the
# port budgets take it.
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc mean_register_arrival {clock corner} {
    set arrivals {}
    foreach pin [dict get [clock_pin_groups] registers] {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] == 0} { error "no register of $clock has an arrival at $corner" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc report_clock_arrivals {file label} {
    set out [open $file a]
    puts $out "== $label"
    puts $out [format "%-9s %-6s %-11s %6s %9s %9s %9s %9s" clock corner group pins min_ps mean_ps max_ps slew_ps]
    set groups [clock_pin_groups]
    foreach clock [lmap c [all_clocks] {get_name $c}] {
        foreach corner [lmap scene [sta::scenes] {$scene name}] {
            dict for {group pins} $groups {
                set arrivals {}
                set slew 0.0
                foreach pin $pins {
                    set arrival [clock_pin_arrival $pin $clock $corner]
                    if {$arrival eq ""} continue
                    lappend arrivals $arrival
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
                if {[llength $arrivals] == 0} continue
                puts $out [format "%-9s %-6s %-11s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group \
                    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                    [tcl::mathfunc::max {*}$arrivals] $slew]
            }
        }
    }
    # The partitions' registers, at their pins' arrival plus the partition's
    # own mean latency at the pin's transition
    global block block_views
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        if {![file exists $block_views/${block}_$corner.clock]} continue
        set arrivals {}
        foreach pin [dict get $groups partitions] {
            set arrival [clock_pin_arrival $pin clk_core $corner]
            if {$arrival ne ""} { lappend arrivals [partition_register_arrival $pin $corner] }
        }
        if {[llength $arrivals] == 0} continue
        puts $out [format "%-9s %-6s %-11s %6d %9.1f %9.1f %9.1f   (pin plus the partition's mean latency)" clk_core $corner \
            part_regs [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $out
    foreach scene [sta::scenes] {
        report_clock_latency -include_internal_latency -scenes [$scene name] >> $file
    }
    report_clock_skew -setup >> $file
    report_clock_skew -hold  >> $file
}

# ----------------------------------------------------------------------------
# Register clock delay
# ----------------------------------------------------------------------------
# clk_reg reaches a few registers beside its port, and clk_core the whole die
# after the partitions' own latency. Both ports rise together and the paths
# between them are timed as synchronous, so buffers at the root of the
# register tree bring its mean arrival at SS to that of the core tree. The
# delay can be set again on a new estimate of the wires: buffers are added
# or taken out one at a time. PARASITICS names the estimate.
proc balance_register_clock {parasitics} {
    global register_clock_mux clock_delay_cell clock_delay_step clock_delay_limit
    set chip [ord::get_db_block]
    set dbu  [$chip getDefUnits]
    set mux  [$chip findInst $register_clock_mux]
    lassign [$mux getLocation] mux_x mux_y
    set location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]

    set core_mean [mean_register_arrival clk_core SS]
    set reg_mean  [mean_register_arrival clk_reg SS]
    set added 0
    set removed 0
    while {$reg_mean < $core_mean - $clock_delay_step} {
        set root [[$mux findITerm Y] getNet]
        set cell [insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$root getName]] \
            -location $location -buffer_name register_clock_delay -net_name register_clock_delay]
        set_dont_touch $cell
        [[$mux findITerm Y] getNet] setSigType CLOCK
        incr added
        if {$added > $clock_delay_limit} { error "clk_reg delay needs over $clock_delay_limit cells" }
        estimate_parasitics $parasitics
        set reg_mean [mean_register_arrival clk_reg SS]
    }
    while {$reg_mean > $core_mean + $clock_delay_step} {
        set root [[$mux findITerm Y] getNet]
        set first ""
        foreach iterm [$root getITerms] {
            if {[string match register_clock_delay* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set first [$iterm getInst]
            }
        }
        if {$first eq ""} break
        set name [$first getName]
        unset_dont_touch [get_cells $name]
        remove_buffers [get_cells $name]
        if {[$chip findInst $name] ne "NULL"} {
            set_dont_touch [get_cells $name]
            puts "clk_reg delay: $name stays, the resizer keeps it"
            break
        }
        incr removed
        estimate_parasitics $parasitics
        set reg_mean [mean_register_arrival clk_reg SS]
    }
    set count 0
    foreach inst [$chip getInsts] {
        if {[string match register_clock_delay* [$inst getName]]} { incr count }
    }
    puts [format "clk_reg delay: %d cells (%d added, %d removed), mean arrival at SS %.1f ps against clk_core %.1f ps" \
        $count $added $removed $reg_mean $core_mean]
}
# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the engine's
# registers, and the partitions hold eight in nine of them. The tree builder
# clocks each partition pin so that the partition's latest internal sink
# meets the top's registers, which leaves the mean of the partition's
# registers 37 ps before the top's at SS and 23 ps at FF (flat run on the
# layout of run top_backend_24). The top's own sign-off counts its port
# paths from the mean of the top's registers, and the flat run from the
# engine's: a port path then meets hold in one and misses it in the other.
# Delay cells in front of each partition's clock pin bring the mean arrival
# of the partition's registers at SS to that of the top's registers, as
# many cells as the gap holds steps, rounded. The tree stage sets them on
# placement estimates, and the ECO adds what the extracted wires still ask
# for; none is taken out. The partition's own mean latency comes from its
# views folder (lstm_partition_CORNER.clock), taken at the transition that
# the top gives its clock pin: an ideal edge left the partitions' registers
# 6 ps later in the flat run than the top had them at SS (run
# top_backend_26).
proc partition_clock_latency {corner {transition ""}} {
    global block block_views
    set name $block_views/${block}_$corner.clock
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {mean_clock_latency_ps\s+([-0-9.]+)} $text -> latency]} { error "$name: no mean_clock_latency_ps" }
    if {$transition eq ""} { return $latency }
    # Linear between the transitions of the table, held at its ends
    set points {}
    foreach {line t l} [regexp -all -inline -line {^clock_port_transition_ps\s+([0-9.]+)\s+mean_clock_latency_ps\s+([-0-9.]+)} $text] {
        lappend points [list $t $l]
    }
    set points [lsort -real -index 0 $points]
    if {[llength $points] < 2} { error "$name: no latency table over the clock port's transition" }
    if {$transition <= [lindex $points 0 0]} { return [lindex $points 0 1] }
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low t0 l0
        lassign $high t1 l1
        if {$transition <= $t1} { return [expr {$l0 + ($l1 - $l0) * ($transition - $t0) / ($t1 - $t0)}] }
    }
    return [lindex $points end 1]
}

# Rising transition (ps) at a pin at a corner, the mean of early and late
proc pin_rise_transition {pin corner} {
    with_output_to_variable text [list report_slews -scene $corner $pin]
    if {![regexp {\^\s+([0-9.]+):([0-9.]+)} $text -> early late]} { error "unparsed transition at [get_full_name $pin]: $text" }
    return [expr {($early + $late) / 2.0}]
}

proc partition_register_count {corner} {
    global block block_views
    set name $block_views/${block}_$corner.clock
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {registers\s+([0-9]+)} $text -> count]} { error "$name: no register count" }
    return $count
}

# Mean arrival (ps) of a clock's rising edge over the engine's registers, as
# flat timing counts the port budgets: the top's, at sign-off's mean, and
# each partition's, at its clock pin's arrival plus its mean latency,
# weighted by their register counts. The constraints count each port budget
# from the stricter of this mean and sign-off's.
proc engine_mean_arrival {clock corner} {
    global block
    set top 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master eq $block || [string match ICG* $master]} continue
        incr top
    }
    set sum   [expr {$top * [mean_clock_arrival $clock $corner]}]
    set count $top
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $block"] -filter "name == clk"] {
        if {[clock_pin_arrival $pin $clock $corner] eq ""} continue
        set registers [partition_register_count $corner]
        set sum   [expr {$sum + $registers * [partition_register_arrival $pin $corner $clock]}]
        incr count $registers
    }
    if {$count == 0} { error "no register of $clock at $corner" }
    return [expr {$sum / $count}]
}

proc partition_register_arrival {pin corner {clock clk_core}} {
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival eq ""} { error "no $clock arrival at [get_full_name $pin] at $corner" }
    return [expr {$arrival + [partition_clock_latency $corner [pin_rise_transition $pin $corner]]}]
}

proc balance_partition_clock {parasitics} {
    global partition_delay_cell partition_delay_step partition_delay_limit
    set chip [ord::get_db_block]
    set dbu  [$chip getDefUnits]
    set top_mean [mean_register_arrival clk_core SS]
    set pins [dict get [clock_pin_groups] partitions]
    set start {}
    set added {}
    foreach pin $pins {
        set inst_name [get_full_name [get_property $pin instance]]
        set box [[[$chip findInst $inst_name] findITerm clk] getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        set gap [expr {[partition_register_arrival $pin SS] - $top_mean}]
        set count [expr {max(0, round(-$gap / $partition_delay_step))}]
        if {$count > $partition_delay_limit} { error "$inst_name clock delay needs $count cells" }
        for {set k 0} {$k < $count} {incr k} {
            # insert_buffer appends a number to the names it is given.
            set stem partition_clock_delay_${inst_name}_
            set cell [insert_buffer -buffer_cell $partition_delay_cell -load_pins [list $pin] -location $location \
                -buffer_name $stem -net_name ${stem}net]
            set_dont_touch $cell
            [[[$chip findInst [get_full_name $cell]] findITerm Y] getNet] setSigType CLOCK
        }
        dict set start $inst_name $gap
        dict set added $inst_name $count
    }
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set lines {}
    set top_mean_ff [mean_register_arrival clk_core FF]
    foreach pin $pins {
        set inst_name [get_full_name [get_property $pin instance]]
        set cells 0
        foreach inst [$chip getInsts] {
            if {[string match partition_clock_delay_${inst_name}_* [$inst getName]]} { incr cells }
        }
        lappend lines [format "partition clock delay: %s %d cells added, %d in all; register mean against the top's at SS %.1f ps before, %.1f ps after (FF %.1f ps)" \
            $inst_name [dict get $added $inst_name] $cells [dict get $start $inst_name] \
            [expr {[partition_register_arrival $pin SS] - $top_mean}] \
            [expr {[partition_register_arrival $pin FF] - $top_mean_ff}]]
    }
    return $lines
}
