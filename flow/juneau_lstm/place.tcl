# ============================================================================
# place.tcl : juneau_lstm spine regions, placement and repeaters
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
open_stage 3_scan

set chip [ord::get_db_block]
set dbu  [$chip getDefUnits]

# ----------------------------------------------------------------------------
# Spine columns
# ----------------------------------------------------------------------------
# A spine register takes its column from the index in its name, by the
# first rule that fits. A gate of the spine takes the column of the nearest
# register, counted in nets. Clock, reset and other nets of high fanout are
# no link.
set partitions {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ne $block} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions [$inst getName] [expr {$index % $columns}]
}

set column_of {}
set frontier  {}
set gates     {}
foreach inst [$chip getInsts] {
    set name [$inst getName]
    if {![string match "${spine_scope}.*" $name]} continue
    set local [string map {\\ {}} [string range $name [string length $spine_scope.] end]]
    if {[regexp {^_\d+_$} $local]} {
        dict set gates $name 1
        continue
    }
    foreach {pattern divisor} $spine_rules {
        if {![regexp $pattern $local -> index]} continue
        if {$divisor eq ""} break
        if {$divisor eq "modulo"} {
            set column [expr {$index % $columns}]
        } else {
            set column [expr {$index / $divisor}]
        }
        if {$column >= $columns} { error "spine register $name maps to column $column" }
        dict set column_of $name $column
        lappend frontier $inst
        break
    }
}

proc linked_insts {inst} {
    global spine_fanout
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $spine_fanout} continue
        foreach other [$net getITerms] { lappend found [$other getInst] }
    }
    return $found
}

while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set column [dict get $column_of [$inst getName]]
        foreach other [linked_insts $inst] {
            set other_name [$other getName]
            if {![dict exists $gates $other_name] || [dict exists $column_of $other_name]} continue
            dict set column_of $other_name $column
            lappend next $other
        }
    }
    set frontier $next
}

# One region a column, over the spine between the pin edges
set master       [[ord::get_db] findMaster $block]
set block_width  [$master getWidth]
set spine_bottom 0
set spine_top    [$chip getDieArea]
set spine_top    [$spine_top yMax]
set origins      {}
dict for {name column} $partitions {
    set inst [$chip findInst $name]
    set box  [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_bottom [$box yMax]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    dict set origins $column [$box xMin]
}
set halo [expr {round($spine_halo * $dbu)}]

set groups {}
for {set column 0} {$column < $columns} {incr column} {
    set region [odb::dbRegion_create $chip spine_column_$column]
    set x [dict get $origins $column]
    odb::dbBox_create $region $x [expr {$spine_bottom + $halo}] \
        [expr {$x + $block_width}] [expr {$spine_top - $halo}]
    dict set groups $column [odb::dbGroup_create $region spine_column_$column]
}
set counts {0 0 0 0}
dict for {name column} $column_of {
    [dict get $groups $column] addInst [$chip findInst $name]
    lset counts $column [expr {[lindex $counts $column] + 1}]
}
set spine_cells 0
foreach inst [$chip getInsts] {
    if {[string match "${spine_scope}*" [$inst getName]]} { incr spine_cells }
}
puts "spine cells by column: $counts, left free: [expr {$spine_cells - [dict size $column_of]}]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Ports are placed again next to their cells after a first placement.
global_placement -density $place_density -skip_io

# Scan chains stitched by the first placement
source flow/juneau_lstm/scan_stitch.tcl

foreach {patterns low high} $port_spans {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance $port_pitch \
    -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance 2
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Repeaters and legal placement
# ----------------------------------------------------------------------------
# The regions act as fences for every cell outside their groups, and they
# cover the spine, so they go once the spine registers stand at their
# columns. Repeaters and later repair cells may then use the spine.
dict for {column group} $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Repeaters at a bounded spacing on the spine's long nets
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

report_stage 4_place
save_stage 4_place
