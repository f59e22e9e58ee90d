# ============================================================================
# pointer_clock_whatif.tcl : clock points of the output stage's read pointer
# ============================================================================
# Reads the top's final database with its extracted parasitics, moves the
# clock pin of the output stage's read pointer in memory to other points of
# the clock network, and reports at each its clock arrival at SS and FF, the
# setup slack of its h_tdata output paths at SS, the setup slack of its
# h_tready input path at SS, and that path's hold slack at FF and SS. It
# writes nothing back. The points: the tree (as routed); the port clock
# branch's trunk, straight and through a leaf buffer of three kinds; and the
# end of the branch's delay chain through a leaf buffer of three kinds. A
# new leaf stands one row above the register, and its output net is given
# the load of a short wire (set_load), since it has no extracted wire.
#
# The input path's hold padding is the routed one, made for the tree. A
# point that clocks the register earlier at FF leaves hold slack to trade
# for setup, at the delay cells' ratio of SS to FF delay (about 2.2).

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl
source flow/juneau_lstm/port_clock.tcl

read_corners {SS FF}
read_db $build_dir/final.odb
foreach corner {SS FF} { read_spef -corner $corner $build_dir/final.spef }
read_mode_constraints func

set chip [ord::get_db_block]
set db   [ord::get_db]
set name {u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_}
set inst [$chip findInst $name]
if {$inst eq "NULL"} { error "no register $name" }
set clock_term [$inst findITerm CLK]
set tree_net   [$clock_term getNet]
set trunk      [$chip findNet port_clock_trunk]
if {$trunk eq "NULL"} { error "no port clock trunk" }
set fanout     [$chip findInst port_clock_fanout]
if {$fanout eq "NULL"} { error "no port clock fanout buffer" }
set chain_end  [[$fanout findITerm A] getNet]

set report_file $build_dir/reports/pointer_clock_whatif.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc slack_of {paths} {
    if {$paths eq ""} { error "no path found" }
    return [get_property [lindex $paths 0] slack]
}

proc show {label} {
    global name report
    set clock [get_pins $name/CLK]
    set output [slack_of [find_timing_paths -path_delay max -corner SS -from $clock -to [all_outputs]]]
    set input  [slack_of [find_timing_paths -path_delay max -corner SS -to [get_pins $name/D]]]
    set hold_ff [slack_of [find_timing_paths -path_delay min -corner FF -to [get_pins $name/D]]]
    set hold_ss [slack_of [find_timing_paths -path_delay min -corner SS -to [get_pins $name/D]]]
    set line [format "%-30s clock SS %6.1f FF %6.1f | output setup %6.1f | input setup %6.1f hold FF %6.1f hold SS %6.1f" \
        $label [clock_pin_arrival $clock clk_core SS] [clock_pin_arrival $clock clk_core FF] \
        $output $input $hold_ff $hold_ss]
    puts $line
    puts $report $line
}

puts $report "read pointer clock points on $build_dir/final.odb (ps)"
puts $report [format "mean clock arrival SS %.1f FF %.1f" \
    [mean_clock_arrival clk_core SS] [mean_clock_arrival clk_core FF]]
show "tree"

set wire_load 6
foreach {source master} {
    trunk ""
    trunk BUFx2_ASAP7_75t_SL
    trunk BUFx2_ASAP7_75t_L
    trunk BUFx4_ASAP7_75t_SL
    chain BUFx4_ASAP7_75t_L
    chain BUFx2_ASAP7_75t_L
    chain BUFx2_ASAP7_75t_R
} {
    set net [expr {$source eq "trunk" ? $trunk : $chain_end}]
    $clock_term disconnect
    if {$master eq ""} {
        $clock_term connect $net
        show "$source, straight"
    } else {
        set leaf [odb::dbInst_create $chip [$db findMaster $master] whatif_leaf]
        lassign [$inst getLocation] x y
        $leaf setLocation $x [expr {$y + round($row_height * [$chip getDefUnits])}]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $chip whatif_leaf_net]
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $leaf_net
        $clock_term connect $leaf_net
        set_load $wire_load [get_nets whatif_leaf_net]
        show "$source, $master"
        $clock_term disconnect
        [$leaf findITerm A] disconnect
        [$leaf findITerm Y] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    $clock_term disconnect
    $clock_term connect $tree_net
}
show "tree, restored"
close $report
