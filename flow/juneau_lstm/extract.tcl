# ============================================================================
# extract.tcl : juneau_lstm routed parasitics as sign-off extracts them
# ============================================================================
# Environment: EXTRACT_DEF, EXTRACT_SPEF, BLOCK_VIEWS and FLOW_HOME.
#
# The layout tool's own extraction read the core tree 40 to 60 ps earlier at
# SS than sign-off's, and the port paths that the flow saw met missed setup
# at sign-off (top sign-off 3). The register trim, the ECO and the views
# therefore read parasitics extracted from the DEF by OpenRCX, with the cut
# layers given the platform's via resistances (its set_layer_rc values, in
# kilohms), as sign-off's extraction does.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $::env(BLOCK_VIEWS)/lstm_partition.lef
read_def $::env(EXTRACT_DEF)

# Cut resistances
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
set tech  [ord::get_db_tech]
set count 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "no cut layer $layer for the via resistance in $platform/setRC.tcl" }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr count
}
if {$count == 0} { error "no via resistance found in $platform/setRC.tcl" }
puts "cut layers given a resistance: $count"

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
