# ============================================================================
# port_clock.tcl : clock branch of the input port registers
# ============================================================================
# Sourced by cts.tcl, route.tcl and clock_trim.tcl after backend.tcl.
#
# Port budgets count from the mean clock arrival at the registers, with the
# early and late derates on both clock paths and no reconvergence credit.
# A register that captures an input port therefore loses a tenth of its
# latency at SS for setup and again at FF for hold, and the tree builder
# clocks the registers beside the clock port through wire-heavy branches
# that come out early at SS and late at FF against the mean, the wrong way
# for both checks. The registers that capture the operating data inputs
# get a branch of their own from the root of the core tree: a chain of
# buffers whose threshold-voltage mix sets its delay at SS and at FF apart,
# so that they are clocked a little after the mean at SS and a little
# before it at FF, inside the port-skew limit of the specification (5% of
# the period). The chain is built once on the tree and its mix set again
# on global routes and on the extracted route, by swaps that keep the
# layout.

source flow/lib/netlist.tcl

# Cells and aims. The three chain cells share one layout.
set port_clock_flavours   {SL L R}
set port_clock_chain_cell BUFx4_ASAP7_75t
set port_clock_fanout     BUFx16f_ASAP7_75t_L
set port_clock_leaf       BUFx8_ASAP7_75t_L
set port_clock_group      16
set port_clock_lag_ss     15.0
set port_clock_lead_ff    0.0
set port_clock_max_chain  60
set port_clock_tap_ff     200.0
set port_clock_centre_weight 4.0
set port_clock_inputs     {x_* h_* wt_*}
set port_clock_output_room 10.0

# Registers that capture an operating data input through logic alone
proc port_capture_registers {} {
    global port_clock_inputs block port_clock_output_room port_clock_lag_ss
    set inputs [lmap port [get_ports $port_clock_inputs] {
        if {[get_property $port direction] ne "input"} continue
        set port
    }]
    # A register that also starts an output path stays on the tree where
    # that path's setup slack at SS, less the delay by which the branch
    # clocks the register later there (up to the mean and the lag), falls
    # under the room. A fixed room of 50 ps, read before any repair, kept
    # the output stage's flops on the tree, where they were clocked 33 ps
    # before the reference at SS and 16 ps after it at FF, and their
    # h_tready paths then had no window for both hold and setup (runs
    # top_backend_11 and 12).
    set aim_ss [expr {[mean_clock_arrival clk_core SS] + $port_clock_lag_ss}]
    set launchers {}
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
        set path [find_timing_paths -path_delay max -corner SS -from $pin -to [all_outputs] -group_path_count 1]
        set arrival [clock_pin_arrival $pin clk_core SS]
        set later [expr {$arrival eq "" ? 0.0 : max(0.0, $aim_ss - $arrival)}]
        if {$path eq "" || [get_property [lindex $path 0] slack] - $later < $port_clock_output_room} {
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property [lindex $path 0] slack]]}]
            dict set launchers [get_full_name [get_cells -of_objects $pin]] [list $slack [format %.1f $later]]
        }
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        if {$master eq $block || [string match ICG* $master]} continue
        if {[get_pins -quiet [get_full_name $inst]/CLK] eq ""} continue
        if {[dict exists $launchers [get_full_name $inst]]} {
            lassign [dict get $launchers [get_full_name $inst]] slack later
            puts "port clock: [get_full_name $inst] stays on the tree (output slack $slack ps, $later ps later on the branch)"
            continue
        }
        if {[port_clock_gated [get_full_name $inst]]} continue
        dict set registers [get_full_name $inst] {}
    }
    return [lsort [dict keys $registers]]
}

# Whether a clock gate stands on the register's clock path. Such a register
# keeps its gate and stays where it is.
proc port_clock_gated {name} {
    set chip [ord::get_db_block]
    set net [[[$chip findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {$master ni [clock_tree_masters]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Registers on the branch's leaf nets
proc port_clock_branch_registers {} {
    set chip [ord::get_db_block]
    set registers {}
    foreach net [$chip getNets] {
        if {![string match port_clock_leaf_net_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { lappend registers [[$iterm getInst] getName] }
        }
    }
    if {[llength $registers] == 0} { error "no register on the port clock branch" }
    return [lsort $registers]
}

proc port_clock_chain {} {
    set chip [ord::get_db_block]
    set chain {}
    foreach inst [$chip getInsts] {
        if {[regexp {^port_clock_delay_(\d+)$} [$inst getName] -> index]} { lappend chain [list $index $inst] }
    }
    return [lmap entry [lsort -integer -index 0 $chain] { lindex $entry 1 }]
}

proc port_clock_flavour {inst} {
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

# Mean arrival (ps) of the branch's registers, and the mean that the port
# budgets count from, which takes in the partitions' registers too
proc port_clock_arrivals {} {
    global port_clock_registers
    set result {}
    foreach corner {SS FF} {
        set arrivals {}
        foreach name $port_clock_registers {
            set arrival [clock_pin_arrival [get_pins $name/CLK] clk_core $corner]
            if {$arrival eq ""} { error "no clk_core arrival at $name/CLK at $corner" }
            lappend arrivals $arrival
        }
        dict set result port $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set result mean $corner [mean_clock_arrival clk_core $corner]
    }
    return $result
}

# Distance (ps) of the branch from its aims at SS and at FF
proc port_clock_error {arrivals} {
    global port_clock_lag_ss port_clock_lead_ff
    set ss [expr {[dict get $arrivals mean SS] + $port_clock_lag_ss - [dict get $arrivals port SS]}]
    set ff [expr {[dict get $arrivals mean FF] - $port_clock_lead_ff - [dict get $arrivals port FF]}]
    return [list $ss $ff]
}

proc port_clock_report {file label arrivals} {
    set out [open $file a]
    lassign [port_clock_error $arrivals] ss ff
    set mix {}
    foreach inst [port_clock_chain] { dict incr mix [port_clock_flavour $inst] }
    puts $out [format "%-28s SS port %6.1f mean %6.1f | FF port %6.1f mean %6.1f | short of aim SS %6.1f FF %6.1f | chain %s" \
        $label [dict get $arrivals port SS] [dict get $arrivals mean SS] \
        [dict get $arrivals port FF] [dict get $arrivals mean FF] $ss $ff $mix]
    close $out
}

# Delay (ps) of one chain cell of each flavour at SS and FF, read on the
# middle cell of the chain
proc port_clock_cell_delays {} {
    global port_clock_flavours port_clock_chain_cell
    set chain [port_clock_chain]
    set inst  [lindex $chain [expr {[llength $chain] / 2}]]
    set own   [$inst getMaster]
    set db    [ord::get_db]
    set delays {}
    $inst setDoNotTouch 0
    foreach flavour $port_clock_flavours {
        $inst swapMaster [$db findMaster ${port_clock_chain_cell}_$flavour]
        foreach corner {SS FF} {
            set in  [clock_pin_arrival [get_pins [$inst getName]/A] clk_core $corner]
            set out [clock_pin_arrival [get_pins [$inst getName]/Y] clk_core $corner]
            dict set delays $flavour $corner [expr {$out - $in}]
        }
    }
    $inst swapMaster $own
    $inst setDoNotTouch 1
    return $delays
}

# Counts of each flavour, N cells in all (any N up to the limit when N is
# empty), that come nearest to adding the wanted delays to the chain as it
# stands. A mix short of L cells costs a little, so that a later trim has
# room both ways.
proc port_clock_best_mix {delays want_ss want_ff total} {
    global port_clock_max_chain port_clock_centre_weight
    set now_ss 0.0
    set now_ff 0.0
    foreach inst [port_clock_chain] {
        set flavour [port_clock_flavour $inst]
        set now_ss [expr {$now_ss + [dict get $delays $flavour SS]}]
        set now_ff [expr {$now_ff + [dict get $delays $flavour FF]}]
    }
    set aim_ss [expr {$now_ss + $want_ss}]
    set aim_ff [expr {$now_ff + $want_ff}]
    set best {}
    set best_cost 1e9
    set sizes [expr {$total eq "" ? [list 1 $port_clock_max_chain] : [list $total $total]}]
    for {set n [lindex $sizes 0]} {$n <= [lindex $sizes 1]} {incr n} {
        for {set sl 0} {$sl <= $n} {incr sl} {
            for {set r 0} {$r <= $n - $sl} {incr r} {
                set l [expr {$n - $sl - $r}]
                set ss [expr {$sl * [dict get $delays SL SS] + $l * [dict get $delays L SS] + $r * [dict get $delays R SS]}]
                set ff [expr {$sl * [dict get $delays SL FF] + $l * [dict get $delays L FF] + $r * [dict get $delays R FF]}]
                set cost [expr {($ss - $aim_ss) ** 2 + ($ff - $aim_ff) ** 2 + \
                    $port_clock_centre_weight * max(0, $n / 2 - $l) ** 2}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [dict create SL $sl L $l R $r]
                }
            }
        }
    }
    return $best
}

# Sets the chain's flavours to a mix, changing as few cells as it can.
proc port_clock_apply_mix {mix} {
    global port_clock_chain_cell
    set db [ord::get_db]
    set chain [port_clock_chain]
    set have {}
    foreach inst $chain { dict lappend have [port_clock_flavour $inst] $inst }
    set spare {}
    foreach flavour {SL L R} {
        set cells [expr {[dict exists $have $flavour] ? [dict get $have $flavour] : {}}]
        set keep [dict get $mix $flavour]
        if {[llength $cells] > $keep} { lappend spare {*}[lrange $cells $keep end] }
    }
    set swaps {}
    foreach flavour {SL L R} {
        set cells [expr {[dict exists $have $flavour] ? [dict get $have $flavour] : {}}]
        set missing [expr {[dict get $mix $flavour] - [llength $cells]}]
        for {set i 0} {$i < $missing} {incr i} {
            set spare [lassign $spare inst]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster ${port_clock_chain_cell}_$flavour]
            $inst setDoNotTouch 1
            lappend swaps [list [$inst getName] ${port_clock_chain_cell}_$flavour]
        }
    }
    return $swaps
}

# The tap: the latest net of the core tree that every one of the registers'
# clock paths passes and that the clock reaches at FF no later than the
# aim. The registers share the tree down to it with the registers they
# exchange data with, which keeps the reconvergence credit of that part.
proc port_clock_tap {registers} {
    global port_clock_tap_ff
    set chip [ord::get_db_block]
    set common {}
    foreach name $registers {
        set path {}
        set net [[[$chip findInst $name] findITerm CLK] getNet]
        while {$net ne "NULL"} {
            lappend path [$net getName]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ni [list {*}[clock_tree_masters]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$common eq ""} {
            set common $path
        } else {
            set common [lmap net $common { if {$net ni $path} continue; set net }]
        }
    }
    # Latest first; the first within the aim serves.
    foreach net $common {
        set pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        if {$pin eq ""} continue
        set arrival [clock_pin_arrival $pin clk_core FF]
        if {$arrival ne "" && $arrival <= $port_clock_tap_ff} { return [$chip findNet $net] }
    }
    error "no common clock net of the port registers within $port_clock_tap_ff ps at FF"
}

proc clock_tree_masters {} {
    global clock_buffers clock_root_buffer clock_tree_cells
    return [lsort -unique [concat $clock_buffers $clock_root_buffer $clock_tree_cells]]
}

# Builds the branch: the chain from the root of the core tree, one fanout
# buffer, and a leaf buffer for each group of registers by height (the
# registers stand in the west strip).
proc build_port_clock {parasitics report} {
    global port_clock_registers port_clock_chain_cell port_clock_fanout port_clock_leaf \
        port_clock_group port_clock_max_chain
    set chip [ord::get_db_block]
    set db   [ord::get_db]
    set dbu  [$chip getDefUnits]
    set port_clock_registers [port_capture_registers]
    if {[llength $port_clock_registers] == 0} { error "no register captures an operating input" }
    global port_clock_tap_net
    set root [port_clock_tap $port_clock_registers]
    set port_clock_tap_net [$root getName]
    puts "port clock tap: $port_clock_tap_net"

    # Registers by height, in groups
    set placed {}
    foreach name $port_clock_registers {
        lassign [[$chip findInst $name] getLocation] x y
        lappend placed [list $name $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set groups {}
    for {set i 0} {$i < [llength $placed]} {incr i $port_clock_group} {
        lappend groups [lrange $placed $i [expr {$i + $port_clock_group - 1}]]
    }

    # Fanout buffer at the registers' centre, driven from the chain's end
    set sum_x 0
    set sum_y 0
    foreach entry $placed { incr sum_x [lindex $entry 1]; incr sum_y [lindex $entry 2] }
    set centre_x [expr {$sum_x / [llength $placed]}]
    set centre_y [expr {$sum_y / [llength $placed]}]
    set trunk [odb::dbNet_create $chip port_clock_trunk]
    $trunk setSigType CLOCK
    set fanout [odb::dbInst_create $chip [$db findMaster $port_clock_fanout] port_clock_fanout]
    $fanout setLocation $centre_x $centre_y
    $fanout setPlacementStatus PLACED
    connect_pin $fanout A $root
    connect_pin $fanout Y $trunk

    set index 0
    set old_nets {}
    foreach group $groups {
        set gx 0
        set gy 0
        foreach entry $group { incr gx [lindex $entry 1]; incr gy [lindex $entry 2] }
        set leaf_net [odb::dbNet_create $chip port_clock_leaf_net_$index]
        $leaf_net setSigType CLOCK
        set leaf [odb::dbInst_create $chip [$db findMaster $port_clock_leaf] port_clock_leaf_$index]
        $leaf setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
        $leaf setPlacementStatus PLACED
        connect_pin $leaf A $trunk
        connect_pin $leaf Y $leaf_net
        foreach entry $group {
            set iterm [[$chip findInst [lindex $entry 0]] findITerm CLK]
            dict set old_nets [[$iterm getNet] getName] {}
            connect_pin [$chip findInst [lindex $entry 0]] CLK $leaf_net
        }
        incr index
    }

    # Tree buffers left without loads go, up the tree
    set removed 0
    set nets [dict keys $old_nets]
    while {[llength $nets]} {
        set nets [lassign $nets name]
        set net [$chip findNet $name]
        if {$net eq "NULL"} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads } else { set driver [$iterm getInst] }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
        if {![string match clkbuf_* [$driver getName]]} continue
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$upstream ne "NULL"} { lappend nets [$upstream getName] }
    }
    puts "port clock branch: [llength $port_clock_registers] registers on $index leaf buffers, $removed tree buffers left without loads removed"

    # A first chain of L cells, long enough to read each flavour's delay,
    # then its length and mix
    for {set i 0} {$i < 4} {incr i} { port_clock_add_cell L $centre_x $centre_y }
    port_clock_place_chain
    port_clock_resize $parasitics $report "branch"
}

# Length and mix from the cells' delays, solved again on each result, four
# rounds at most. Cells are added at the fanout buffer and spread along the
# chain's line.
proc port_clock_resize {parasitics report label} {
    global port_clock_registers port_clock_tap_net
    set port_clock_registers [port_clock_branch_registers]
    set chip [ord::get_db_block]
    set head [expr {[llength [port_clock_chain]] ? [lindex [port_clock_chain] end] : [$chip findInst port_clock_fanout]}]
    set port_clock_tap_net [[[$head findITerm A] getNet] getName]
    lassign [[$chip findInst port_clock_fanout] getLocation] fanout_x fanout_y
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set arrivals [port_clock_arrivals]
    port_clock_report $report "$label, before" $arrivals
    set delays [port_clock_cell_delays]
    for {set round 1} {$round <= 4} {incr round} {
        lassign [port_clock_error $arrivals] want_ss want_ff
        if {abs($want_ss) <= 3.0 && abs($want_ff) <= 3.0} break
        set mix [port_clock_best_mix $delays $want_ss $want_ff ""]
        set total [tcl::mathop::+ {*}[dict values $mix]]
        # On global routes the edited nets are routed again before they are
        # read, or they would count as wires of no length.
        set routed [expr {$parasitics eq "-global_routing"}]
        if {$routed} { global_route -start_incremental }
        while {[llength [port_clock_chain]] > $total} { port_clock_remove_cell }
        while {[llength [port_clock_chain]] < $total} { port_clock_add_cell L $fanout_x $fanout_y }
        port_clock_apply_mix $mix
        port_clock_place_chain
        if {$routed} {
            detailed_placement
            global_route -end_incremental
        }
        if {$parasitics ne ""} { estimate_parasitics $parasitics }
        set arrivals [port_clock_arrivals]
        port_clock_report $report "$label, round $round" $arrivals
        set delays [port_clock_cell_delays]
    }
}

# Chain cells spread evenly from the tap's driver to the fanout buffer, so
# that no cell drives a long wire and the tap's net stays short
proc port_clock_place_chain {} {
    global port_clock_tap_net
    set chip  [ord::get_db_block]
    set tap   [$chip findNet $port_clock_tap_net]
    set start ""
    foreach iterm [$tap getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set start [[$iterm getInst] getLocation] }
    }
    if {$start eq ""} { error "the port clock tap $port_clock_tap_net has no driver" }
    set end   [[$chip findInst port_clock_fanout] getLocation]
    set chain [lreverse [port_clock_chain]]
    set count [llength $chain]
    set index 0
    foreach inst $chain {
        incr index
        set f [expr {double($index) / ($count + 1)}]
        set x [expr {round([lindex $start 0] + $f * ([lindex $end 0] - [lindex $start 0]))}]
        set y [expr {round([lindex $start 1] + $f * ([lindex $end 1] - [lindex $start 1]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# One chain cell added at the chain's root end
proc port_clock_add_cell {flavour x y} {
    global port_clock_chain_cell port_clock_tap_net
    set chip [ord::get_db_block]
    set db   [ord::get_db]
    set chain [port_clock_chain]
    set index [llength $chain]
    set root [$chip findNet $port_clock_tap_net]
    set first [expr {$index ? [lindex $chain end] : [$chip findInst port_clock_fanout]}]
    set net [odb::dbNet_create $chip port_clock_delay_net_$index]
    $net setSigType CLOCK
    set cell [odb::dbInst_create $chip [$db findMaster ${port_clock_chain_cell}_$flavour] port_clock_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    # The new cell goes between the root and the chain's first cell, and
    # takes the highest index, so the chain's order runs from the end.
    port_clock_hold 0
    connect_pin $first A $net
    connect_pin $cell A $root
    connect_pin $cell Y $net
    port_clock_hold 1
}

# The cell next to the root is taken out
proc port_clock_remove_cell {} {
    global port_clock_tap_net
    set chip [ord::get_db_block]
    set chain [port_clock_chain]
    set cell [lindex $chain end]
    set next [expr {[llength $chain] > 1 ? [lindex $chain end-1] : [$chip findInst port_clock_fanout]}]
    set root [$chip findNet $port_clock_tap_net]
    set net [[$cell findITerm Y] getNet]
    port_clock_hold 0
    connect_pin $next A $root
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    port_clock_hold 1
}

# Branch cells held from repair, or freed for an edit of the branch
proc port_clock_hold {flag} {
    set chip [ord::get_db_block]
    foreach inst [$chip getInsts] {
        if {[string match port_clock_* [$inst getName]]} { $inst setDoNotTouch $flag }
    }
}

# Mix set again with the chain's length kept, from the delays read on the
# present wires
proc port_clock_trim {parasitics report label} {
    global port_clock_registers
    set port_clock_registers [port_clock_branch_registers]
    if {[llength [port_clock_chain]] == 0} { error "no port clock chain to trim" }
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set arrivals [port_clock_arrivals]
    port_clock_report $report "$label, before" $arrivals
    set swaps {}
    set best_cost 1e9
    set best_mix {}
    # A swap moves the slews around it too, so the mix is solved again on
    # the result, three rounds at most, and the nearest round is kept.
    for {set round 1} {$round <= 3} {incr round} {
        lassign [port_clock_error $arrivals] want_ss want_ff
        set cost [expr {$want_ss ** 2 + $want_ff ** 2}]
        set mix {}
        foreach inst [port_clock_chain] { dict incr mix [port_clock_flavour $inst] }
        foreach flavour {SL L R} { if {![dict exists $mix $flavour]} { dict set mix $flavour 0 } }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_mix $mix
        }
        if {abs($want_ss) <= 3.0 && abs($want_ff) <= 3.0} break
        set delays [port_clock_cell_delays]
        lappend swaps {*}[port_clock_apply_mix [port_clock_best_mix $delays $want_ss $want_ff [llength [port_clock_chain]]]]
        if {$parasitics ne ""} { estimate_parasitics $parasitics }
        set arrivals [port_clock_arrivals]
    }
    lassign [port_clock_error $arrivals] want_ss want_ff
    if {$want_ss ** 2 + $want_ff ** 2 > $best_cost} {
        lappend swaps {*}[port_clock_apply_mix $best_mix]
        if {$parasitics ne ""} { estimate_parasitics $parasitics }
        set arrivals [port_clock_arrivals]
    }
    port_clock_report $report "$label, trimmed ([llength $swaps] swaps)" $arrivals
    return $swaps
}
