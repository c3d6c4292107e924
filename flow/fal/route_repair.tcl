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

# Only on a clean route: changed nets are routed again from their guides
# and the rest of the wiring stays. A route with markers left would take a
# whole router pass, so it goes on unrepaired.
# Sign-off adds 5% OCV to these extracted delays, so hold is repaired with
# 10 ps to spare and slew with 15% (runs/11: a 0.5 ps hold miss and slews
# up to 0.345 ns against 0.32, which this stage had not counted).
set markers 0
if {[file exists $build/reports/5_route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/5_route_drc.rpt]]]
}
set handle [open $file a]
puts $handle [format "\n%-30s %10d" "router markers" $markers]
close $handle

# Master and place of every instance, and the pins of every signal net, to
# find what repair changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

set repaired 0
if {$markers == 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set vt_barred {R}
    bar_cells

    set cells_before [cell_states]
    set nets_before  [net_states]
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -hold -hold_margin 10 -repair_tns 100
    detailed_placement

    # The router keeps a net's old wires unless they are removed, so every
    # signal net on a new, resized or moved cell, or with other pins, loses
    # them
    set changed {}
    dict for {name state} [cell_states] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    dict for {name pins} [net_states] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set changed $name [$block findNet $name]
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    set repaired [dict size $changed]
}
set handle [open $file a]
puts $handle [format "%-30s %10d" "nets routed again" $repaired]
close $handle
if {$repaired} {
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
