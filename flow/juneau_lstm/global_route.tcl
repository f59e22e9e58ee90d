# ============================================================================
# global_route.tcl : juneau_lstm global route and spine report
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
open_stage 4_place

set chip       [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Spine layers
# ----------------------------------------------------------------------------
# Long nets of the spine cells and partition pins keep to the spine's bus
# layers, which leaves M2 to the rails and the short nets. Their repeaters
# take the range over.
set long_nets {}
if {$spine_layers ne ""} {
    set dbu [$chip getDefUnits]
    foreach net [$chip getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[[$net getTermBBox] dx] <= $spine_min_span * $dbu} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "${spine_scope}.*" [$inst getName]] || [[$inst getMaster] getName] eq $block} {
                lappend long_nets [$net getName]
                break
            }
        }
    }
    set_net_routing -layers $spine_layers [get_nets $long_nets]
}
puts "spine nets held to [expr {$spine_layers eq "" ? "no layers" : $spine_layers}]: [llength $long_nets]"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route that ends with overflow is kept, so that its congestion can be read.
set_global_routing_layer_adjustment M2-$max_layer $grt_adjustment
global_route -congestion_report_file $report_dir/5_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_wire_length -summary > $report_dir/5_wire_length.rpt

# ----------------------------------------------------------------------------
# Spine nets
# ----------------------------------------------------------------------------
# Every net on a spine cell or on a partition's signal pin, longest first.
set spine_nets {}
foreach inst [$chip getInsts] {
    set in_spine [string match "${spine_scope}.*" [$inst getName]]
    set is_block [expr {[[$inst getMaster] getName] eq $block}]
    if {!$in_spine && !$is_block} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set spine_nets [$net getName] 1
    }
}
set net_file $report_dir/5_spine_nets.txt
report_wire_length -net [get_nets [dict keys $spine_nets]] -global_route -file $net_file

set lengths {}
set file [open $net_file r]
while {[gets $file line] >= 0} {
    lassign $line tool name length
    if {![string is double -strict $length]} continue
    lappend lengths [list $name $length]
}
close $file
if {[llength $lengths] == 0} { error "$net_file: no spine net lengths read" }
set lengths [lsort -real -decreasing -index 1 $lengths]
set summary [open $report_dir/5_spine.rpt w]
puts $summary "spine nets: [llength $lengths], longest global routes (um):"
foreach entry [lrange $lengths 0 19] {
    puts $summary [format "  %10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $summary

# ----------------------------------------------------------------------------
# Spine paths
# ----------------------------------------------------------------------------
# Paths into the spine registers, into the partitions' data pins and out of
# the partitions, with global-route parasitics.

# Manhattan distance between the pins of a path, in um
proc pin_span {from to} {
    set points {}
    foreach pin [list $from $to] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            # A port, or a pin of a partition that the timer holds apart
            set name  [get_full_name $pin]
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm ne "NULL"} {
                set box [$bterm getBBox]
            } else {
                set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
                if {$inst eq "NULL"} { error "pin_span: no place for $name" }
                set box [$inst getBBox]
            }
            lappend points [list [$box xCenter] [$box yCenter]]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend points [list $x $y]
    }
    lassign $points a b
    set dbu [[ord::get_db_block] getDefUnits]
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

proc report_spine {label} {
    global report_dir spine_scope

    # Collected anew each time, since repair removes and adds cells
    set spine_cells [get_cells ${spine_scope}.*]
    set block_inputs {}
    set block_outputs {}
    foreach pin [get_pins u_partition_*/*] {
        set name [get_property $pin lib_pin_name]
        if {[string match scan_* $name] || $name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend block_inputs $pin
        } else {
            lappend block_outputs $pin
        }
    }

    set paths $report_dir/5_spine_paths_$label.rpt
    report_checks -to $spine_cells -group_path_count 10 -endpoint_path_count 1 -format end > $paths
    report_checks -to $block_inputs -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
    report_checks -from $block_outputs -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
    report_checks -to $spine_cells -fields {capacitance slew fanout} -digits 1 >> $paths
    report_checks -to $block_inputs -fields {capacitance slew fanout} -digits 1 >> $paths

    set summary [open $report_dir/5_spine.rpt a]
    puts $summary "$label:"
    foreach {kind ends} [list "into spine registers" [list -to $spine_cells] \
                             "into partition pins"  [list -to $block_inputs] \
                             "out of partitions"    [list -from $block_outputs]] {
        set path  [lindex [find_timing_paths {*}$ends -path_delay max] 0]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        puts $summary [format "  worst path %-22s slack %7.1f ps, arrival %6.1f ps, span %5.0f um, from %s to %s" \
            $kind [get_property $path slack] [get_property $path arrival] [pin_span $start $end] \
            [get_full_name $start] [get_full_name $end]]
    }

    # Longest: the path of widest span among the worst path to each end
    set longest {}
    set widest  0.0
    foreach path [find_timing_paths -to [concat $spine_cells $block_inputs] -path_delay max \
                      -group_path_count 5000 -endpoint_path_count 1] {
        set span [pin_span [get_property $path startpoint] [get_property $path endpoint]]
        if {$span > $widest} {
            set widest  $span
            set longest $path
        }
    }
    puts $summary [format "  longest spine path        slack %7.1f ps, arrival %6.1f ps, span %5.0f um, from %s to %s" \
        [get_property $longest slack] [get_property $longest arrival] $widest \
        [get_full_name [get_property $longest startpoint]] [get_full_name [get_property $longest endpoint]]]
    close $summary
}

report_spine routed

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing and repeaters only, with the logic kept, then the touched nets are
# routed again.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_remap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_spine repaired

# ----------------------------------------------------------------------------
# Spine crossings
# ----------------------------------------------------------------------------
# Nets whose guides cross a cut of the spine, by layer: at the strip's east
# edge and in each gap between partition columns. Guides of one gcell are
# via stacks and do not count.
set guides $build_dir/5_global_route.guide
write_guides $guides

set dbu   [$chip getDefUnits]
set cuts  {}
set lower 0
set upper 0
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ne $block} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set lower [$box yMax]
        lappend cuts [expr {[$box xMin] - round(0.5 * ($column_pitch * $dbu - [$box dx]))}]
    } else {
        set upper [$box yMin]
    }
}
set cuts [lsort -integer -unique $cuts]

set crossings {}
set file [open $guides r]
while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
        set net $fields
        continue
    }
    if {[llength $fields] != 5} continue
    lassign $fields x1 y1 x2 y2 layer
    if {$y2 <= $lower || $y1 >= $upper || $x2 - $x1 <= 2 * ($y2 - $y1)} continue
    foreach cut $cuts {
        if {$x1 < $cut && $x2 > $cut} { dict set crossings $cut $layer $net 1 }
    }
}
close $file

set summary [open $report_dir/5_spine.rpt a]
puts $summary [format "spine crossings between y %.2f and %.2f um, nets by layer:" \
    [expr {double($lower) / $dbu}] [expr {double($upper) / $dbu}]]
foreach cut $cuts {
    set counts {}
    set total 0
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set count 0
        if {[dict exists $crossings $cut $layer]} { set count [dict size [dict get $crossings $cut $layer]] }
        lappend counts "$layer $count"
        incr total $count
    }
    puts $summary [format "  x %7.2f um: %s, total %d" [expr {double($cut) / $dbu}] [join $counts ", "] $total]
}
close $summary
puts [read [open $report_dir/5_spine.rpt]]

report_stage 5_global_route
save_stage 5_global_route
