# ============================================================================
# pdn.tcl : juneau_lstm power grid and bump source points
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
open_stage 2_floorplan

set chip [ord::get_db_block]
set dbu  [$chip getDefUnits]
set die  [$chip getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Each M8 and M9 pair straddles the bump lines, so that every bump has three
# straps of its own net under its pad. The router's offsets count from the
# core's edge to the centre of the first strap of a pair. The M8 to M9 arrays
# take a wider cut pitch, because the default one fails the GDS wire check.
set core [$chip getCoreArea]
proc pair_offset {pitch origin} {
    global bump_first
    return [format %.3f [expr {fmod($bump_first - $origin + $pitch / 4.0 + $pitch, $pitch)}]]
}
set m7_offset [format %.3f [expr {$m7_pitch / 4.0}]]
set m8_offset [pair_offset $m8_pitch [expr {double([$core yMin]) / $dbu}]]
set m9_offset [pair_offset $m9_pitch [expr {double([$core xMin]) / $dbu}]]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The partitions' M6 supply pins meet the top's M7 straps. The V6 arrays get
# a wider cut pitch than the default, which breaks the V6 spacing rule.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut

pdngen
global_connect

save_stage 3_pdn

# ----------------------------------------------------------------------------
# Bump source points
# ----------------------------------------------------------------------------
# A bump feeds its net's grid where the M9 and M8 straps of that net cross
# under its pad, the nodes nearest the pad's contact. The list is written in
# the form of the sign-off settings and as a source file for the drop
# analysis.
proc strap_centres {net layer} {
    global chip dbu
    set centres {}
    foreach swire [[$chip findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set half_pad [expr {$bump_size / 2.0}]
set columns  [expr {int(($die_width - $bump_first) / $bump_pitch) + 1}]
set rows     [expr {int(($die_height - $bump_first) / $bump_pitch) + 1}]
set points   {VDD {} VSS {}}
foreach net {VDD VSS} {
    set m9_centres [strap_centres $net M9]
    set m8_centres [strap_centres $net M8]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set bump_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net ne $net} continue
            set bx [expr {$bump_first + $i * $bump_pitch}]
            set by [expr {$bump_first + $j * $bump_pitch}]
            foreach x $m9_centres {
                if {abs($x - $bx) > $half_pad} continue
                foreach y $m8_centres {
                    if {abs($y - $by) > $half_pad} continue
                    dict lappend points $net [list $x $y]
                }
            }
        }
    }
}

set toml [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set entries [lmap point [dict get $points $net] {
        format {["M9", %.3f, %.3f]} {*}$point
    }]
    puts $toml "sources.$net = \["
    puts $toml "    [join $entries ",\n    "]"
    puts $toml "\]"
}
close $toml

foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set file [open $build_dir/sources_$net.csv w]
    foreach point [dict get $points $net] {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $m9_width $volts]
    }
    close $file
}
puts [format "bumps: %d x %d, source points VDD %d, VSS %d" $columns $rows \
    [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
