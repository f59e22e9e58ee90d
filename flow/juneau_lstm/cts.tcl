# ============================================================================
# cts.tcl : juneau_lstm clock trees, setup and hold repair
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/juneau_lstm/backend.tcl
source flow/juneau_lstm/port_clock.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF, so both are loaded.
read_corners {SS FF}
read_db $build_dir/5_global_route.odb
read_constraints
set_top_layers
set port_hold_deferred 1

set chip [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/6_cts_clocks.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. buffer_ports passes by the
# test inputs, which the layout mode holds by case analysis, and clk_scan,
# which drives the clock muxes, so these get theirs one by one. Setup
# repair removed the clk_scan buffer in one run, so all three are kept
# from it. The outputs drive the specification's 10 fF from a BUFx4: the
# smallest buffer, which buffer_ports takes by default, needed 60 ps at SS
# for that load, which the output budgets leave no room for.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer
foreach port $unbuffered_ports {
    set cell [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $cell
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
# The muxes stay beside the clock ports. The tree builder would move them to
# the middle of their loads, and clk_scan would then reach them over an
# unbuffered wire that operation never times.
foreach name $clock_mux_cells {
    set inst [$chip findInst $name]
    if {$inst eq "NULL"} { error "no clock mux cell $name" }
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Buffers only, so that every clock net keeps the polarity of its root. The
# tree builder reads each partition's clock latency from its Liberty view
# and clocks the top registers that much after the partition pins. The
# register tree is held back to the core tree's latency, because the two
# clocks are timed as one synchronous pair.
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_cells \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, known only now.
read_mode_constraints layout
estimate_parasitics -placement
report_clock_arrivals $report_dir/6_cts_clocks.rpt "after the tree"

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------
# See backend.tcl: the partitions' registers are brought to the mean arrival
# of the top's, so that the port budgets count from one mean at both levels.
set partition_delay [balance_partition_clock -placement]
detailed_placement
estimate_parasitics -placement
puts [join $partition_delay \n]
set out [open $report_dir/6_cts_clocks.rpt a]
puts $out [join $partition_delay \n]
close $out

# ----------------------------------------------------------------------------
# Register clock delay
# ----------------------------------------------------------------------------
balance_register_clock -placement
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $report_dir/6_cts_clocks.rpt "after the register clock delay"

# ----------------------------------------------------------------------------
# Clock branch of the input port registers
# ----------------------------------------------------------------------------
# See port_clock.tcl: the registers that capture the operating inputs are
# clocked after the mean at SS and before it at FF.
# The paths are repaired for slew, load and setup first, so that the
# output room that decides which registers may join the branch is read on
# a repaired netlist: read after the slew repair alone, the read pointer
# copies had -5 to -49 ps of it (run top_backend_14), and 15 to 29 ps once
# repaired (run top_backend_11).
file delete $report_dir/6_port_clock.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
estimate_parasitics -placement
build_port_clock -placement $report_dir/6_port_clock.rpt
detailed_placement
estimate_parasitics -placement
port_clock_report $report_dir/6_port_clock.rpt "after legalization" [port_clock_arrivals]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold cells are never SLVT. The shift pass follows the operating one, with
# clk_scan on both trees and every scan path open.
set cells_before [llength [$chip getInsts]]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

read_mode_constraints shift
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

read_mode_constraints layout
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold and repair cells added: [expr {[llength [$chip getInsts]] - $cells_before}]"

save_stage 6_cts
report_stage 6_cts
report_clock_arrivals $report_dir/6_cts_clocks.rpt "after repair"
port_clock_report $report_dir/6_port_clock.rpt "after repair" [port_clock_arrivals]
report_check_types -scenes SS -max_delay -min_delay >> $report_dir/6_cts.rpt
report_check_types -scenes FF -max_delay -min_delay >> $report_dir/6_cts.rpt
