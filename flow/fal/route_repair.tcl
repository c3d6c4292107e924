# ============================================================================
# route_repair.tcl -- timing repair of the routed fal database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
suppress_message STA 1212

set ::clock_tree_built 1
load_stage $build/5_route.odb

set block [ord::get_db_block]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# ============================================================================
# Extraction
# ============================================================================

# M8 and M9 have no resistance in the platform, which stops extraction:
# they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $build/5_route.spef
}

set file $build/reports/5_2_repair.txt
set handle [open $file w]
puts $handle "Routed, extracted, before repair"
close $handle
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_tns -min -digits 1 >> $file

# ============================================================================
# Repair
# ============================================================================

# Only when a path misses on a clean route: changed nets are routed again
# from their guides and the rest of the wiring stays. A route with markers
# left would take a whole router pass, so it goes on unrepaired.
set markers 0
if {[file exists $build/reports/5_route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/5_route_drc.rpt]]]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set handle [open $file a]
puts $handle [format "\n%-30s %10d" "router markers" $markers]
close $handle
if {$markers == 0 && ($setup_slack < 0.0 || $hold_slack < 0.0)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set vt_barred {R}
    bar_cells

    global_route -start_incremental
    repair_timing -setup -hold -hold_margin 5 -repair_tns 100
    detailed_placement
    global_route -end_incremental
    global_connect

    set_thread_count $route_threads
    detailed_route \
        -output_drc $build/reports/5_route_drc.rpt \
        -verbose 1
    set_thread_count 4

    # Extraction drops the router's patches, so the database is written first
    save_stage 5_2_repair

    # Slack on extracted parasitics of the repaired wiring
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/5_route.spef
    foreach corner [list $setup_corner $hold_corner] {
        read_spef -corner $corner $build/5_route.spef
    }
    set handle [open $file a]
    puts $handle "\nAfter repair"
    close $handle
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_tns -min -digits 1 >> $file
} else {
    file copy -force $build/5_route.odb $build/5_2_repair.odb
}
puts [exec cat $file]
