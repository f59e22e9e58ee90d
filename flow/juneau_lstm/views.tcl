# ============================================================================
# views.tcl : juneau_lstm LEF abstract and Liberty views
# ============================================================================
# VIEW lef writes the abstract. VIEW SS, TT or FF writes that corner's
# Liberty view, one corner a session, so that no corner's clock to output
# leaks into another's.

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl

set_thread_count $threads
set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The operating mode's constraints, read without the input driving cell.
# The partitions enter through their own views of the same corner.
foreach lib [corner_libraries $view] { read_liberty $lib }
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $views_dir/$design.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
