# ============================================================================
# juneau_lstm.sdc : top-level clocks, port budgets and test modes
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 cell libraries.
# SIGNOFF_MODE selects func or shift. The layout flow reads the file in mode
# layout, which constrains the same paths as func.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

set core_period  937.5
set reg_period   1875.0
set scan_period  10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_reg is divided by two from clk_core outside the engine with aligned
# rising edges, so the two are timed as one synchronous pair. In shift mode
# the clock muxes hand both trees to clk_scan.
if {$mode eq "shift"} {
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The memories sit inside the partitions, whose timing views carry their 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift: the clock muxes select clk_scan and the resets are held off.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift: every flop loads its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Operation and layout: the clock muxes select the functional clocks,
    # flops load D and clock gates follow their enables. The top's layout
    # does not time scan_en at the core period: it switches only in shift
    # mode, whose hold is repaired with the shift constraints.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets outside the engine, from the specification's limits: vector
# streams 610 ps, weight stream 420 ps, registers 940 ps, every port 4 ns
# in shift.
source /opt/signoff/sdc.tcl

set resets [get_ports {rst_core_n rst_reg_n}]

# Sign-off reads this file one corner a session and counts the budgets from
# a register at that corner's mean arrival. The layout flow loads SS and FF
# together, and the one register that at_mean_arrival then finds stands off
# the mean at both. Where the flow sets reference_offsets, the late budgets
# move by that register's offset from the mean at SS and the early ones by
# its offset at FF, so that the flow times the ports as sign-off does.
#
# Sign-off's mean takes the top's registers alone, and flat timing's the
# whole engine's, the partitions' registers too. Where the flow also
# defines engine_mean_arrival, each budget counts from the stricter of the
# two means: the input's late budget and the output's early one from the
# later, the other two from the earlier. SIDE names the mean.
proc reference_offset {words corner side} {
    if {![info exists ::reference_offsets] || !$::reference_offsets} { return 0.0 }
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set at [lsearch -exact $words -reference_pin]
    if {[llength $scenes] < 2 || $at < 0 || $corner ni $scenes} { return 0.0 }
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set pin [lindex $words [expr {$at + 1}]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at its reference register at $corner"
    }
    set mean [mean_clock_arrival $clock $corner]
    if {[info commands ::engine_mean_arrival] ne ""} {
        set engine [::engine_mean_arrival $clock $corner]
        set mean [expr {$side eq "later" ? max($mean, $engine) : min($mean, $engine)}]
    }
    return [expr {$mean - ($early + $late) / 2.0}]
}

# Offsets of the input budgets (late at SS, early at FF) and the output
# budgets (late at SS, early at FF) from a clock's reference register
proc budget_offsets {words} {
    list [reference_offset $words SS later] [reference_offset $words FF earlier] \
        [reference_offset $words SS earlier] [reference_offset $words FF later]
}

if {$mode eq "shift"} {
    set scan [at_mean_arrival clk_scan]
    lassign [budget_offsets $scan] scan_in_late scan_in_early scan_out_late scan_out_early
    set inputs [all_inputs -no_clocks]
    set_input_delay  {*}$scan -max [expr {4000 + $scan_in_late}]  $inputs
    set_input_delay  {*}$scan -min [expr {0 + $scan_in_early}]    $inputs
    set_output_delay {*}$scan -max [expr {4000 - $scan_out_late}] [all_outputs]
    set_output_delay {*}$scan -min [expr {0 - $scan_out_early}]   [all_outputs]
} else {
    set core      [at_mean_arrival clk_core]
    set registers [at_mean_arrival clk_reg]
    lassign [budget_offsets $core] core_in_late core_in_early core_out_late core_out_early
    lassign [budget_offsets $registers] registers_in_late registers_in_early registers_out_late registers_out_early

    set vector_in   [get_ports {x_tvalid x_tdata[*] x_tlast h_tready}]
    set vector_out  [get_ports {x_tready h_tvalid h_tdata[*] h_tlast}]
    set weight_in   [get_ports {wt_tvalid wt_tdata[*] wt_tlast}]
    set weight_out  [get_ports wt_tready]
    set csr_in      [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
    set csr_out     [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]

    set_input_delay  {*}$core -max [expr {610 + $core_in_late}]  $vector_in
    set_input_delay  {*}$core -min [expr {0 + $core_in_early}]   $vector_in
    set_output_delay {*}$core -max [expr {610 - $core_out_late}]  $vector_out
    set_output_delay {*}$core -min [expr {0 - $core_out_early}]   $vector_out

    set_input_delay  {*}$core -max [expr {420 + $core_in_late}]  $weight_in
    set_input_delay  {*}$core -min [expr {0 + $core_in_early}]   $weight_in
    set_output_delay {*}$core -max [expr {420 - $core_out_late}]  $weight_out
    set_output_delay {*}$core -min [expr {0 - $core_out_early}]   $weight_out

    set_input_delay  {*}$registers -max [expr {940 + $registers_in_late}]  $csr_in
    set_input_delay  {*}$registers -min [expr {0 + $registers_in_early}]   $csr_in
    set_output_delay {*}$registers -max [expr {940 - $registers_out_late}]  $csr_out
    set_output_delay {*}$registers -min [expr {0 - $registers_out_early}]   $csr_out

    # The chain ends carry no data in operation: the tester drives scan_in
    # and reads scan_out in shift mode alone, so they get only a token
    # outside delay here and keep their hold checks.
    set_output_delay {*}$core -max [expr {20 - $core_out_late}] [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min [expr {0 - $core_out_early}]  [get_ports {scan_out[*]}]
    set_input_delay  {*}$core -max [expr {20 + $core_in_late}] [get_ports {scan_in[*]}]
    set_input_delay  {*}$core -min [expr {0 + $core_in_early}]  [get_ports {scan_in[*]}]

    # The resets are asserted asynchronously and released through the
    # synchronizers, so they keep only a bound of one core period to reach
    # them, with no hold check.
    set_max_delay -ignore_clock_latency $core_period -from $resets
    set_false_path -hold -from $resets
}
