# ============================================================================
# route_repair.tcl -- timing repair and last markers of the routed fal
# database
# ============================================================================

# The router stops after a set number of passes (ROUTE_END_ITER in the
# Makefile), since its late passes each took 15 to 26 minutes on one thread
# for a few dozen markers (runs/12, trial 12H). This stage repairs timing on
# the extracted wiring, moves what the route shows to be misplaced, and
# routes again, in the router's ECO mode, only the nets that changed and the
# nets at the markers left; every other wire stays. Each call of the ECO
# route reads the whole design and visits every region once (about a
# quarter of an hour), so everything goes into one call, and rounds follow
# only for markers that it leaves.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
source $root/flow/fal/route_common.tcl
suppress_message STA 1212

set ::clock_tree_built 1
load_routed_stage $build/5_route.odb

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
foreach {corner tag voltage temperature} $corners {
    read_spef -corner $corner $build/5_route.spef
}

set file $build/reports/5_2_repair.txt
set report_file $file
set handle [open $file w]
puts $handle "Routed, extracted, before repair"
close $handle
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_tns -min -digits 1 >> $file
note [format "%-30s %10.1f ps" "worst clock slew at TT" [worst_clock_slew tt]]

file delete -force $build/reports/5_2_repair_drc.rpt
set markers [read_markers $build/reports/5_route_drc.rpt]
note [format "\n%-30s %10d" "router markers" [llength $markers]]

# ============================================================================
# Repair
# ============================================================================

# A route with more markers than this is unfinished: repair would route
# most of it again, so it goes on unrepaired and its markers stand
set marker_limit 1000

# The ECO route stops after pass 2, its last pass that keeps every wire not
# removed here (route_again in route_common.tcl). Its pass 0 visits every
# region of the die (26 minutes at 12 threads in trial 13D), and the
# router's own late passes, like the pass 3 that would follow, took 15 to
# 29 minutes each in run 13; markers left go to the next round instead,
# with the nets around them
set eco_end_iter 2

# Master and place of every instance, and the pins of every signal and
# clock net, to find what repair changed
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
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Slack and clock slew on a fresh extraction of the wiring. Extraction
# drops the router's patches, so the database is written first.
proc extract_and_report {title} {
    global build platform_dir corners file
    save_stage 5_2_repair
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/5_route.spef
    foreach {corner tag voltage temperature} $corners {
        read_spef -corner $corner $build/5_route.spef
    }
    note "\n$title"
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    note [format "%-30s %10.1f ps" "worst clock slew at TT" [worst_clock_slew tt]]
}

# Worst hold slack (ps) over every corner
proc worst_hold {} {
    sta::redirect_string_begin
    report_worst_slack -min -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
        error "worst_hold: unparsed report '$text'"
    }
    return $slack
}

# One round: the edits of the first round (clock drivers, pins, design
# rules, setup) or hold alone, then the ECO route of every changed net and
# every net at a marker. Returns the markers left.
proc repair_round {first markers} {
    global block build route_threads eco_end_iter
    set cells_before [cell_states]
    set nets_before  [net_states]
    set_route_layers
    global_route -start_incremental

    set moved_pins {}
    if {$first} {
        # Clock slew keeps 5% below sign-off's 60 ps at TT
        move_clock_drivers 57.0
        set moved_pins [clear_clock_pins {core_clk fabric_clk}]

        # Sign-off adds 5% OCV to these extracted delays, so hold is
        # repaired with 10 ps to spare and slew with 15% (runs/11: a 0.5 ps
        # hold miss and slews up to 0.345 ns against 0.32, which this stage
        # had not counted)
        repair_design -slew_margin 15 -cap_margin 10
        repair_timing -setup -hold -hold_margin 10 -repair_tns 100
    } else {
        repair_timing -hold -hold_margin 10
    }
    detailed_placement

    # The router keeps a net's old wires unless they are removed, so every
    # net on a new, resized or moved cell or port, with other pins, or at a
    # marker loses them
    set changed $moved_pins
    dict for {name state} [cell_states] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend changed [$net getName]
                }
            }
        }
    }
    dict for {name pins} [net_states] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend changed $name
        }
    }
    set changed [lsort -unique $changed]
    note [format "%-30s %10d" "nets changed by repair" [llength $changed]]

    # The nets named at the markers, and the signal nets of every cell
    # within 1 um of them, are routed again in the same call, so that a
    # marker between two wires finds both free. Clock nets near a marker
    # keep their wires unless a marker names them: 120 of the 343 nets
    # within 1 um of run 13's 19 markers were clock nets, whose new wiring
    # would move the clock arrivals that repair has just timed.
    set near {}
    if {[llength $markers]} {
        foreach marker $markers {
            lappend changed {*}[dict get $marker nets]
        }
        set near [nets_near $markers 1 SIGNAL]
        lappend changed {*}$near
    }
    note [format "%-30s %10d" "signal nets near markers" [llength $near]]
    lassign [route_again $changed $build/reports/5_2_repair_drc.rpt $route_threads $markers $eco_end_iter] cleared left
    if {![file exists $build/reports/5_2_repair_drc.rpt]} {
        # nothing was routed, or the router wrote no report for a route
        # that it left clean: the stage's markers are those left
        write_markers $left $build/reports/5_2_repair_drc.rpt
    }
    note [format "%-30s %10d" "nets with wires removed" $cleared]
    note [format "%-30s %10d" "markers left" [llength $left]]
    list_markers $left note
    return $left
}

# The route and its markers become the stage's output unchanged. Tcl's file
# copy keeps the source's date, which would leave the output older than the
# stage's stamp and run the stage again at every make, so it is dated now.
proc pass_route_through {} {
    global build
    file copy -force $build/reports/5_route_drc.rpt $build/reports/5_2_repair_drc.rpt
    file copy -force $build/5_route.odb $build/5_2_repair.odb
    file mtime $build/5_2_repair.odb [clock seconds]
}

# REPAIR_ROUNDS (Makefile): 2 by default, 0 to pass the route through
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 2}]
if {$rounds ni {0 2}} {
    error "route_repair: REPAIR_ROUNDS must be 0 or 2, not '$rounds'"
}

if {$rounds == 0} {
    note [format "%-30s %10s" "nets routed again" "none: REPAIR_ROUNDS=0"]
    pass_route_through
} elseif {[llength $markers] <= $marker_limit} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set vt_barred {R}
    bar_cells

    # The edits move cells whose nets keep their extracted parasitics until
    # the wiring is extracted again: a clock driver moved to its registers
    # (runs/13) clocked them 9 ps earlier on the new wiring than repair
    # had seen, and hold on paths from them fell from 10 to 0.6 ps. A second
    # round repairs hold alone, and routes the markers left again, when less
    # than half the hold margin is left or any marker is.
    note "\nRound 1"
    set left [repair_round 1 $markers]
    set antennas [check_antennas -report_file $build/reports/5_2_antenna.txt]
    note [format "%-30s %10d" "antenna violations" $antennas]
    extract_and_report "After round 1"
    if {([worst_hold] < 5.0 || [llength $left]) && [llength $left] <= $marker_limit} {
        note "\nRound 2: hold and markers left"
        set left [repair_round 0 $left]
        set antennas [check_antennas -report_file $build/reports/5_2_antenna.txt]
        note [format "%-30s %10d" "antenna violations" $antennas]
        extract_and_report "After round 2"
    }
} else {
    note [format "%-30s %10s" "nets routed again" "none: over $marker_limit markers"]
    pass_route_through
}
puts [exec cat $file]
