# ============================================================================
# floorplan.tcl : juneau_lstm die, partition rows, taps and ports
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl

set_thread_count $threads
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set chip [ord::get_db_block]
set dbu  [$chip getDefUnits]

proc snap {value step mode} {
    set steps [expr {double($value) / $step}]
    switch $mode {
        up      { set steps [expr {ceil($steps - 1e-9)}] }
        nearest { set steps [expr {round($steps)}] }
        down    { set steps [expr {floor($steps + 1e-9)}] }
    }
    return [expr {$steps * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is the west strip, four partition columns and the spine between
# the two partition rows. The core holds the partitions in whole rows, and
# one spare row above and below keeps the edge rails and their vias inside
# the die.
set master  [[ord::get_db] findMaster $block]
set width   [expr {double([$master getWidth]) / $dbu}]
set height  [expr {double([$master getHeight]) / $dbu}]

# Step in x: least common multiple of the site and the M5 pin track
set site_dbu [expr {round($site_width * $dbu)}]
set pin_dbu  [expr {round($pin_pitch * $dbu)}]
set a $site_dbu
set b $pin_dbu
while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
set x_step [expr {double($site_dbu * $pin_dbu / $a) / $dbu}]

set x_first      [snap $west_strip $x_step nearest]
# The column pitch is set, not derived, and must keep to the step, to the M7
# pitch and to a gap of 2 to 12 um.
set steps [expr {$column_pitch / $x_step}]
if {abs($steps - round($steps)) > 1e-6} { error "column pitch $column_pitch is no multiple of $x_step" }
set straps [expr {$column_pitch / $m7_pitch}]
if {abs($straps - round($straps)) > 1e-6} { error "column pitch $column_pitch is no multiple of the M7 pitch $m7_pitch" }
set gap [expr {$column_pitch - $width}]
if {$gap < 2.0 || $gap > 12.0} { error [format "column gap %.3f um outside 2 to 12 um" $gap] }
set y_first      $row_height
set y_top        [expr {$y_first + [snap [expr {$height + $spine_height}] $row_height down]}]
set die_width    [snap [expr {$x_first + ($columns - 1) * $column_pitch + $width}] $site_width up]
set core_top     [expr {$y_first + [snap [expr {$y_top - $y_first + $height}] $row_height up]}]
set die_height   [expr {$core_top + $row_height}]

puts [format "die %.3f x %.3f um, strip %.3f um, column pitch %.3f um (gap %.3f), spine %.3f um" \
    $die_width $die_height $x_first $column_pitch [expr {$column_pitch - $width}] \
    [expr {$y_top - $y_first - $height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $y_first $die_width $core_top] -site $site
source $platform/openRoad/make_tracks.tcl
set_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Partition p stands in column p mod 4 and row p div 4. The top row is
# mirrored so that both rows face the spine with their pin edges.
set placed 0
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ne $block} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "partition [$inst getName] carries no index"
    }
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set x      [expr {$x_first + $column * $column_pitch}]
    set y      [expr {$row == 0 ? $y_first : $y_top}]
    set orient [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-40s column %d row %d at (%.3f, %.3f) %s" [$inst getName] $column $row $x $y $orient]
    incr placed
}
if {$placed != 2 * $columns} { error "found $placed partitions, expected [expr {2 * $columns}]" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows remain in the west strip and the spine. The 2 um gaps between
# partitions are narrower than a tapped row and keep no cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $spine_halo -halo_width_y $spine_halo -row_min_width $row_min_width

set row_area 0.0
foreach row [$chip getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
puts [format "rows: %d, %.0f um2" [llength [$chip getRows]] $row_area]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port lies on the west edge. They are placed again after global
# placement, next to their cells.
place_pins -hor_layers {M4 M6} -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance 2

save_stage 2_floorplan
