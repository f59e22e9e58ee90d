# ============================================================================
# scan_stitch.tcl : juneau_lstm scan segments stitched by location
# ============================================================================
# Sourced by place.tcl between its two global placements.

source flow/lib/netlist.tcl

# Removes the tie cell that drives a net, through any buffers between. The
# tie goes with its last load.
proc remove_tie {net tie_master} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $tie_master} {
        if {[$net getITermCount] == 1} {
            odb::dbInst_destroy $inst
            if {[$net getBTermCount] == 0} { odb::dbNet_destroy $net }
        }
        return
    }
    if {![string match BUF* $master]} { error "[$net getName] is driven by [$inst getName], not a tie" }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_tie $input $tie_master
}

set chip [ord::get_db_block]
set dbu  [$chip getDefUnits]
set scan_buffer [[ord::get_db] findMaster $scan_port_buffer]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc partition_pins {net pin_pattern} {
    global block
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $block} continue
        if {[string match $pin_pattern [[$iterm getMTerm] getName]]} { lappend found $iterm }
    }
    return $found
}

# Partition chain inputs on a net, or behind the one gate that the net
# feeds: the RTL holds each chain input low at the top out of test mode.
proc chain_start_pins {net} {
    set found [partition_pins $net scan_in*]
    if {[llength $found] > 0} { return $found }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return {} }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [partition_pins [$iterm getNet] scan_in*]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# Each scan input reaches one partition's chain input, through the gate that
# holds it low out of test mode, and that chain passes on to the next
# through the top's nets. The last chain's output is left open by the RTL
# and becomes the end of the engine chain.
set chain_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_net [port_net $chip "scan_in\[$chain\]"]
    set start [chain_start_pins $in_net]
    if {[llength $start] != 1} {
        error "scan_in\[$chain\] reaches [llength $start] partition scan inputs, not one"
    }
    set iterm [lindex $start 0]
    set names {}
    while {1} {
        set inst [$iterm getInst]
        set in_pin [[$iterm getMTerm] getName]
        set end [$inst findITerm [string map {scan_in scan_out} $in_pin]]
        lappend names "[$inst getName]/$in_pin"
        if {[llength $names] > 8} { error "chain $chain loops through the partitions" }
        set out_net [$end getNet]
        if {$out_net eq "NULL"} break
        set next [partition_pins $out_net scan_in*]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "[$out_net getName] feeds [llength $next] partition chains" }
        set iterm [lindex $next 0]
    }
    dict set chain_pins $chain [list [lindex $start 0] $end $names]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Flops and chains are paired by distance to the chain's partition pin,
# nearest first, while the chain has room. The chains hold equal counts to
# within one flop. The flops over a partition column go first, in equal
# shares to the chains that enter that column, so that every segment ends
# in its own column. Most top flops stand in the west strip and fill the
# chains up from there.
set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

set span       {}
set share      {}
set columns_of {}
dict for {chain pins} $chain_pins {
    set box [[[lindex $pins 0] getInst] getBBox]
    dict set span $chain [list [$box xMin] [$box xMax]]
    dict lappend columns_of [list [$box xMin] [$box xMax]] $chain
}
dict for {column members} $columns_of {
    lassign $column low high
    set inside 0
    foreach flop $flops {
        set x [lindex $flop 1]
        if {$x >= $low && $x < $high} { incr inside }
    }
    foreach chain $members { dict set share $chain [expr {$inside / [llength $members]}] }
}

set pairs    {}
set room     {}
set segments {}
dict for {chain pins} $chain_pins {
    lassign [pin_centre [lindex $pins 0]] pin_x pin_y
    dict set room $chain [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
    dict set segments $chain {}
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        lappend pairs [list $index $chain [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x]
        incr index
    }
}
set pairs [lsort -integer -index 2 $pairs]

set taken {}
foreach pass {column all} {
    foreach pair $pairs {
        lassign $pair index chain distance x
        if {[dict exists $taken $index] || [dict get $room $chain] == 0} continue
        if {$pass eq "column"} {
            lassign [dict get $span $chain] low high
            if {$x < $low || $x >= $high || [dict get $share $chain] == 0} continue
            dict incr share $chain -1
        }
        dict set taken $index 1
        dict incr room $chain -1
        dict lappend segments $chain [lindex $flops $index]
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A segment follows its partition chains: it starts at the output of the
# last one and ends at the chain's scan output port, so that the partitions'
# scan inputs keep the ports that the RTL gives them. It is cut across its
# longer side into slices of the band width and walked as a snake, slice by
# slice, towards the port, so that it ends next to the port.
proc snake {flops pin_x pin_y band} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width >= $height} {
        lassign {1 2} along across
        set target $pin_x
        set values $xs
    } else {
        lassign {2 1} along across
        set target $pin_y
        set values $ys
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set rising [expr {2 * $target >= $low + $high}]
    set last_slice [expr {($high - $low) / $band}]

    set keyed {}
    foreach flop $flops {
        set slice [expr {([lindex $flop $along] - $low) / $band}]
        if {!$rising} { set slice [expr {$last_slice - $slice}] }
        set position [lindex $flop $across]
        if {$slice % 2} { set position [expr {-$position}] }
        lappend keyed [list [lindex $flop 0] $slice $position]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed { lindex $item 0 }]
}

# No synchronizer's first stage may end a segment: the last flop that may
# end it is moved to the end.
proc move_to_end {members index} {
    set flop [lindex $members $index]
    return [concat [lreplace $members $index $index] [list $flop]]
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
dict for {chain pins} $chain_pins {
    set out_port [$chip findBTerm "scan_out\[$chain\]"]
    set box [[lindex [$out_port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members [snake [dict get $segments $chain] $port_x $port_y $band]

    set last [llength $members]
    while {[incr last -1] >= 0 && [regexp $synchronizer_pattern [[lindex $members $last] getName]]} {}
    if {$last < 0} { error "chain $chain holds only synchronizer stages" }
    dict set chains $chain [move_to_end $members $last]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The segment takes the last partition chain's output, which the RTL leaves
# open, and ends at a buffer placed inside the west-edge scan output pin.
# The RTL ties the scan outputs low, so their tie cells go.
proc place_at_port {inst port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

dict for {chain members} $chains {
    lassign [dict get $chain_pins $chain] start end
    set out_port [$chip findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    remove_tie $out_net [lindex $tie_low 0]

    set previous [$end getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $chip "scan_chain_${chain}_head"]
        connect_pin [$end getInst] [[$end getMTerm] getName] $previous
    }
    foreach flop $members {
        connect_pin $flop SI $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $chip "[$flop getName]_scan_link"]
            connect_pin $flop QN $previous
        }
    }
    set tail [odb::dbInst_create $chip $scan_buffer "scan_out_buffer_$chain"]
    connect_pin $tail A $previous
    connect_pin $tail Y $out_net
    place_at_port $tail $out_port
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $build_dir/reports/4_scan_chains.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-6s %6s %9s %-32s %s" Chain Flops "Last um" "Last top flop" "Partition chain pins"]
set total 0
dict for {chain members} $chains {
    lassign [dict get $chain_pins $chain] start end names
    set last [lindex $members end]
    set box [[lindex [[$chip findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$last getLocation] x y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
    lappend names "[[$end getInst] getName]/[[$end getMTerm] getName]"
    puts $report [format "%-6d %6d %9.1f %-32s %s" $chain [llength $members] $distance \
        [string range [$last getName] 0 31] [join $names " "]]
    incr total [llength $members]
}
puts $report "total $total top flops on $scan_chains chains, each after its partition chains"
close $report
puts "scan stitch: $total top flops on $scan_chains chains, report $report_file"
global_connect
