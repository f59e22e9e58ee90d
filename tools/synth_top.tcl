# ============================================================================
# synth_top.tcl : gatesyn script for the top with partition black boxes
# ============================================================================
# Run from the repository root: gatesyn tools/synth_top.tcl NETLIST FILES..
# The partitions come in as Liberty cells of their abstract, so their RTL
# stays out of FILES.

set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/juneau_lstm/setup.tcl
set reports [file dirname $netlist]

set_thread_count $threads

# Libraries
read_liberty {*}[corner_libraries SS]
read_lef $tech_lef {*}$cell_lefs {*}$memory_lefs
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The spine pipeline keeps its border, so that every one of its cells
# carries its path and the floorplan can place it at its column. The output
# stage's ready selection keeps its border, so that h_tready passes one
# level of selection before the registers.
set_keep_hierarchy -in_place {spine_pipeline ready_select}
read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort high
write_netlist -flat -paths $netlist

# Reports
report_results > $reports/synth_results.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_checks.rpt
