# ============================================================================
# clock_trim.tcl : juneau_lstm register clock trim on extracted wires
# ============================================================================
# The chain at the root of the register tree is set on placement estimates
# and lands tens of picoseconds off the core tree once the routed top is
# extracted. Its cells are swapped between threshold voltages, which share
# one layout, so the wires stay as routed. The swaps go to a list that the
# final stage applies, because extraction drops the router's patches from
# the database it runs on. The chain of the input port registers' branch
# is trimmed the same way, at SS and FF.

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl
source flow/juneau_lstm/port_clock.tcl

set_thread_count $threads
read_corners {SS FF}
read_db $build_dir/8_route.odb

set chip [ord::get_db_block]
set db   [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach corner {SS FF} { read_spef -corner $corner $build_dir/8_route.spef }
read_mode_constraints func

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set registers [dict get [clock_pin_groups] registers]

proc mean_arrival {pins clock} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin $clock SS]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set register_pins {}
foreach pin $registers {
    if {[clock_pin_arrival $pin clk_reg SS] ne ""} { lappend register_pins $pin }
}
set core_mean [mean_arrival $registers clk_core]
set reg_mean  [mean_arrival $register_pins clk_reg]
set start     $reg_mean

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# An early register tree takes RVT cells, a late one SLVT, one cell at a
# time. A swap that leaves the gap wider than before is undone.
set chain {}
foreach inst [$chip getInsts] {
    if {[string match register_clock_delay* [$inst getName]]} { lappend chain $inst }
}
set flavour [expr {$reg_mean < $core_mean ? "R" : "SL"}]
set swaps {}
foreach inst $chain {
    set gap [expr {$reg_mean - $core_mean}]
    if {abs($gap) <= $clock_trim_tolerance} break
    set old_master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$old_master getName]]} continue
    regsub {_L$} [$old_master getName] _$flavour new_name
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $new_name]
    set new_mean [mean_arrival $register_pins clk_reg]
    if {abs($new_mean - $core_mean) >= abs($gap)} {
        $inst swapMaster $old_master
        $inst setDoNotTouch 1
        break
    }
    $inst setDoNotTouch 1
    set reg_mean $new_mean
    lappend swaps [list [$inst getName] $new_name]
}

# ----------------------------------------------------------------------------
# Port register branch
# ----------------------------------------------------------------------------
# The chain's mix is set again on the extracted wires (port_clock.tcl).
file delete $build_dir/reports/8_port_clock.rpt
lappend swaps {*}[port_clock_trim "" $build_dir/reports/8_port_clock.rpt "extracted route"]

# ----------------------------------------------------------------------------
# Swap list and report
# ----------------------------------------------------------------------------
set file [open $build_dir/clock_trim.txt w]
foreach swap $swaps { puts $file [join $swap " "] }
close $file

set file [open $build_dir/reports/8_clock_trim.rpt w]
puts $file [format "clk_core mean arrival at SS %.1f ps" $core_mean]
puts $file [format "clk_reg  mean arrival at SS %.1f ps before, %.1f ps after %d of %d cells to %s" \
    $start $reg_mean [llength $swaps] [llength $chain] $flavour]
close $file
puts [read [open $build_dir/reports/8_clock_trim.rpt]]
