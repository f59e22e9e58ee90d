# ============================================================================
# scan_swap.tcl : juneau_lstm plain flops replaced by scan flops
# ============================================================================

source flow/juneau_lstm/setup.tcl
source flow/lib/stage.tcl
source flow/lib/netlist.tcl
open_stage 3_pdn

set chip [ord::get_db_block]
set db   [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The enables hang on the port net, or on the output of its port buffer
# where one already stands there alone.
set enable_net [port_net $chip $scan_enable]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set load [[lindex $enable_loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
        set enable_net [[$load findITerm Y] getNet]
    }
}
puts "scan enable net: [$enable_net getName]"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan flop has more pins than the plain one, so each flop is made anew
# under its own name with its nets. Scan inputs stay open until stitching.
dict for {plain scan} $scan_swap {
    if {[$db findMaster $scan] eq "NULL"} { error "no scan flop $scan for $plain" }
}

set swapped {}
foreach inst [$chip getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $chip [$db findMaster [dict get $scan_swap $plain]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { connect_pin $scan $pin $net }
    }
    connect_pin $scan SE $enable_net
    dict incr swapped $plain
}

# ----------------------------------------------------------------------------
# Flops left out
# ----------------------------------------------------------------------------
# A flop with an asynchronous clear or set has no scan twin in the library
# and stays off the chains. Any other flop without a twin is an error.
set scan_masters [dict values $scan_swap]
set left_out {}
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* $name] || $name in $scan_masters} continue
    if {[dict exists $scan_swap $name]} {
        error "flop [$inst getName] ($name) is left without its scan twin"
    }
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend left_out [list [$inst getName] $name "asynchronous clear or set, no scan twin"]
    } else {
        error "flop [$inst getName] ($name) has no scan twin"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $build_dir/reports/3_scan.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Swapped flops"
set total 0
dict for {plain count} $swapped {
    puts $report [format "  %-24s -> %-22s %6d" $plain [dict get $scan_swap $plain] $count]
    incr total $count
}
puts $report [format "  %-50s %6d" total $total]
puts $report ""
puts $report "Flops left off the scan chains"
foreach item $left_out {
    lassign $item name master reason
    puts $report [format "  %-60s %-24s %s" $name $master $reason]
}
puts $report [format "  %-50s %6d" total [llength $left_out]]
close $report
puts "scan swap: $total flops swapped, [llength $left_out] left off the chains, report $report_file"

global_connect
save_stage 3_scan
