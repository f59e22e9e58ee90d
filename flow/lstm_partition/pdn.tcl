# ============================================================================
# pdn.tcl : lstm_partition power grid and signal pins
# ============================================================================

source flow/lstm_partition/setup.tcl
source flow/lib/stage.tcl
source flow/lib/geometry.tcl
open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------
# Wide M5 straps cross the supply stripes that every memory has on M4.
dict for {memory straps} $memory_straps {
    lassign $straps width pitch offset
    define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory \
        -halo $memory_halo
    add_pdn_stripe -grid $memory -layer M5 -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset $offset
    add_pdn_connect -grid $memory -layers {M4 M5} -max_rows 1
    add_pdn_connect -grid $memory -layers {M5 M6}
}

pdngen
global_connect

# The memories' M4 supply stripes are 96 nm tall, and a V4 array that the
# grid draws on one takes that height for its M4 shape. That shape stands
# alone in the GDS (the memories have no layout of their own), and the deck
# bars M4 heights that are even multiples of the minimum width (M4.W.3). The
# arrays have one row of cuts, and each such via is drawn anew with the M4
# enclosure of the largest odd multiple that fits inside the stripe. The
# run then stops if any via of the grid still has an M4 shape of a barred
# height.
set block   [ord::get_db_block]
set m4      [[ord::get_db_tech] findLayer $macro_pin_layer]
set m4_min  [$m4 getWidth]
proc m4_height {via} {
    global m4
    foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $m4} { return [expr {[$shape yMax] - [$shape yMin]}] }
    }
    return 0
}
proc barred_height {height} {
    global m4_min
    return [expr {$height > 0 && $height % $m4_min == 0 && ($height / $m4_min) % 2 == 0}]
}
set redrawn {}
foreach via [$block getVias] {
    if {![barred_height [m4_height $via]] || ![$via hasParams]} continue
    set params [$via getViaParams]
    if {[$params getBottomLayer] ne $m4} continue
    set rows   [$params getNumCutRows]
    set array  [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
    set height [expr {[m4_height $via] - $m4_min}]
    if {$height < $array} continue
    $params setYBottomEnclosure [expr {($height - $array) / 2}]
    set odd [odb::dbVia_create $block "[$via getName]_m4_[expr {$height}]"]
    $odd setViaParams $params
    dict set redrawn $via $odd
}
set replaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![dict exists $redrawn [$box getBlockVia]]} continue
            lassign [$box getViaXY] x y
            set type [$box getWireShapeType]
            set odd  [dict get $redrawn [$box getBlockVia]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $odd $x $y $type
            incr replaced
        }
    }
}
puts "V4 arrays drawn with an odd M4 height: $replaced"
set barred {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {[barred_height [m4_height [$box getBlockVia]]]} { lappend barred [[$box getBlockVia] getName] }
        }
    }
}
if {[llength $barred]} { error "grid vias with an M4 height barred by M4.W.3: [join [lsort -unique $barred] {, }]" }

# The drop under a memory depends on the VDD strap over its centre, which a
# change of strap width or pitch can shift away.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} continue
        lappend vdd_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set off_centre {}
foreach inst [$block getInsts] {
    if {![dict exists $memory_straps [[$inst getMaster] getName]]} continue
    set outline [$inst getBBox]
    set centre  [expr {([$outline xMin] + [$outline xMax]) / 2}]
    set found 0
    foreach strap $vdd_straps {
        lassign $strap left bottom right top
        if {$left <= $centre && $right >= $centre && $bottom < [$outline yMax] && $top > [$outline yMin]} {
            set found 1
            break
        }
    }
    if {!$found} { lappend off_centre [$inst getName] }
}
if {[llength $off_centre]} { error "no VDD strap over the centre of [join $off_centre {, }]" }

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The grid also makes pins of the rail ends at the east and west die edges.
# Each supply pin is made anew from its M6 shapes alone, so that the abstract
# offers the top nothing else to join.
set dbu   [$block getDefUnits]
set dropped 0
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        set kept {}
        set status FIRM
        foreach bpin [$bterm getBPins] {
            set status [$bpin getPlacementStatus]
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq $supply_pin_layer} {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    incr dropped
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
        $bpin setPlacementStatus $status
    }
}
puts "supply pin shapes off $supply_pin_layer removed: $dropped"

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# The pins follow the pin plan from west to east at even spacing, each on the
# nearest free track of the pin layer that keeps the wide-wire spacing to
# every supply strap of that layer. A pin then never shorts a strap, and its
# net can run straight down into the core.
set metal [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $metal] getGridPatternX 0] track_origin track_count track_step

set clearance [expr {round($strap_clearance * $dbu) + round([lindex $pin_size 0] * $dbu) / 2}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal} continue
            lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}

proc free_track {x straps taken} {
    if {[dict exists $taken $x]} { return 0 }
    foreach strap $straps {
        lassign $strap left right
        if {$x > $left && $x < $right} { return 0 }
    }
    return 1
}

set ports [plan_ports $block $pin_plan]
set signal_ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
set missing [lmap port $signal_ports { if {$port in $ports} continue; set port }]
if {[llength $missing] || [llength $ports] != [llength [lsort -unique $ports]]} {
    error "the pin plan must name every signal port once; missing: $missing"
}

set die   [$block getDieArea]
set first [expr {[$die xMin] + round($pin_corner * $dbu)}]
set last  [expr {[$die xMax] - round($pin_corner * $dbu)}]
set pitch [expr {double($last - $first) / ([llength $ports] - 1)}]
set y     [expr {double([$die yMax]) / $dbu - [lindex $pin_size 1] / 2}]
set taken {}
set index 0
foreach port $ports {
    set aim   [expr {$first + round($index * $pitch)}]
    set track [expr {$track_origin + round(double($aim - $track_origin) / $track_step) * $track_step}]
    set x ""
    for {set step 0} {$step < 200 && $x eq ""} {incr step} {
        foreach candidate [list [expr {$track + $step * $track_step}] [expr {$track - $step * $track_step}]] {
            if {[free_track $candidate $straps $taken]} { set x $candidate; break }
        }
    }
    if {$x eq ""} { error "no free $pin_layer track near [expr {double($aim) / $dbu}] um for $port" }
    dict set taken $x 1
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {double($x) / $dbu}] $y] -pin_size $pin_size
    incr index
}
puts "signal pins placed: [llength $ports], [format %.2f [expr {$pitch / $dbu}]] um apart"

save_stage 3_pdn
