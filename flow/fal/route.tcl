# ============================================================================
# route.tcl -- global and detailed routing of fal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
suppress_message STA 1212

# The tree is built, so the constraints propagate the clocks and count the
# port budgets from the mean arrival
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# Log lines of one command that match a pattern
proc run_logged {pattern args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    return [regexp -all -inline -line $pattern $log]
}

# ============================================================================
# Global route
# ============================================================================

# Signals and clocks stay on M2 to M7, below the M8 and M9 supply straps.
# Clocks start at M4, which matches their wire estimate on M5.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
# M2 carries the pin access of every cell, and its end-of-line rules gave
# most of the router's markers. The global router may fill only 30% of it
# and half of M3, which moves the longer routes to M4 to M7 and left a
# fifth fewer markers after the first pass than 0.45 and 0.35 (runs/12).
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1

detailed_placement
check_placement -verbose

pin_access
set overflow [run_logged {^.*(Total|overflow).*$} \
    global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_congestion.rpt -verbose]

# Repair on global-route parasitics, with the placement kept legal and
# only the changed nets routed again. Slew keeps 15% below the limit, as
# the extracted wiring reads slower (runs/11).
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set vt_barred {R}
bar_cells

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
global_connect

# ASAP7's technology LEF has no antenna rules, so the repair has nothing to
# do unless the check finds a violation
if {[check_antennas -report_file $build/reports/5_antenna_global.txt]} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# ============================================================================
# Detailed route
# ============================================================================

# The router stops after pass ROUTE_END_ITER, which the Makefile sets to 7
# (without it, at its own end of 64 passes at most); the repair stage
# (route_repair.tcl) routes the nets at the markers left again.
# Its markers are written after every pass, for a run that is stopped.
set route_iterations [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
set_thread_count $route_threads
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations \
    -verbose 1
set_thread_count 4

set antennas [check_antennas -report_file $build/reports/5_antenna.txt]
save_stage 5_route

# Figures of this stage for the final report
set handle [open $build/reports/5_route.txt w]
puts $handle "Global route"
foreach line $overflow {
    puts $handle "  $line"
}
puts $handle [format "%-30s %10d" "antenna violations" $antennas]
close $handle

