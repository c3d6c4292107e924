# ============================================================================
# route_round.tcl -- one round of timing repair and ECO route on a routed
# fal database, in an OpenROAD session of its own (started by
# route_repair.tcl)
# ============================================================================

# REPAIR_ROUND is 1 (clock drivers, clock-port neighbours, design rules,
# setup and hold) or 2 (hold alone). REPAIR_INPUT names the database
# (5_route or 5_2_repair), whose SPEF route_extract.tcl wrote in a session
# of its own, and REPAIR_MARKERS the router's markers left on it. The round
# writes BUILD/5_2_repair.odb and BUILD/reports/5_2_repair_drc.rpt.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
source $root/flow/fal/route_common.tcl
suppress_message STA 1212

set ::clock_tree_built 1
set first [expr {$::env(REPAIR_ROUND) == 1}]
set input $::env(REPAIR_INPUT)
set report_file $build/reports/5_2_repair.txt
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# The database is read fresh, with the router's patches, and the SPEF of
# the same wiring gives repair its parasitics: no extraction in this session
load_routed_stage $build/$input.odb $build/$input.spef
set block [ord::get_db_block]
set markers [read_markers $::env(REPAIR_MARKERS)]

# The ECO route's passes 0 to 2 route only the nets without wires (the
# router's INCR mode) and keep every other wire; from pass 3 on it rips up
# and routes again, like its main route, in the regions with markers. With
# the patches kept (no extraction in this session) its pass 0 took 3 min 19 s
# at 12 threads and pass 2 left 108 markers (runs/15), so it goes on to
# REPAIR_END_ITER
set eco_end_iter $::env(REPAIR_END_ITER)

# Signal nets within this distance (um) of a marker lose their wires with
# the nets named at it; 0 keeps them, and the ECO route's later passes rip
# up what stands in the way
set near_margin $::env(REPAIR_NEAR)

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

# A moved clock driver that is one of the tree's buffers takes the next
# size, because a pad buffer can already stand in the middle of registers
# spread too far for it (run 22: a BUFx4 on 26 fF read 72.8 ps at TT, a
# BUFx8 on the same wires 51.7)
proc upsize_clock_drivers {drivers} {
    set next_size {
        BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
        BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    }
    foreach name $drivers {
        set size [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {[dict exists $next_size $size]} {
            replace_cell $name [dict get $next_size $size]
            note [format "clock driver %s now %s" $name [dict get $next_size $size]]
        }
    }
}

# Legalization with every cell that repair left as it was locked, so that
# only new, resized and moved cells move and no kept wire loses its pin.
# Should that fail for want of room, every cell is free, as before.
proc legalize_changed {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict get $cells_before $name] eq $state} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    note [format "%-30s %10d" "cells locked for legalization" [llength $locked]]
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        note "legalization with cells locked failed ($message): every cell free"
        detailed_placement
    }
}

# The edits of the round, then the ECO route of every changed net and every
# net at a marker. Returns the markers left.
proc repair_round {first markers} {
    global block build route_threads eco_end_iter near_margin
    set cells_before [cell_states]
    set nets_before  [net_states]
    set_route_layers
    global_route -start_incremental

    set moved_pins {}
    if {$first} {
        # Clock slew keeps 5% below sign-off's 60 ps at TT
        upsize_clock_drivers [move_clock_drivers 57.0]
        set moved_pins [clear_clock_pins {core_clk fabric_clk}]

        # Sign-off adds 5% OCV to these extracted delays, so hold is
        # repaired with 10 ps to spare and slew with 15% (runs/11: a 0.5 ps
        # hold miss and slews up to 0.345 ns against 0.32, which this stage
        # had not counted)
        repair_design -slew_margin 15 -cap_margin 10

        # Setup keeps 12 ps, since the release holds +10 ps at SS at
        # sign-off and the route can come out below it (run 18A: +5.1 ps)
        repair_timing -setup -hold -setup_margin 12 -hold_margin 10 -repair_tns 100
    } else {
        repair_timing -hold -hold_margin 10
    }
    legalize_changed $cells_before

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

    # The nets named at the markers are routed again in the same call, and
    # with near_margin the signal nets of every cell that near them. Clock
    # nets near a marker keep their wires unless a marker names them: 120
    # of the 343 nets within 1 um of run 13's 19 markers were clock nets,
    # whose new wiring would move the clock arrivals that repair has just
    # timed. With the router's passes from 3 on, the near nets are not
    # needed: on run 14's route, round 1 with them (223 nets) and without
    # them both ended at 0 markers, and without them it routed 284 nets
    # again instead of 501 and took 13.6 min instead of 15.4 (trials 15A
    # and 15B, 7 threads)
    set near {}
    foreach marker $markers {
        lappend changed {*}[dict get $marker nets]
    }
    if {[llength $markers] && $near_margin > 0} {
        set near [nets_near $markers $near_margin SIGNAL]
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

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set vt_barred {R}
bar_cells

note "\nRound $::env(REPAIR_ROUND)[expr {$first ? "" : ": hold and markers left"}]"
repair_round $first $markers
set antennas [check_antennas -report_file $build/reports/5_2_antenna.txt]
note [format "%-30s %10d" "antenna violations" $antennas]
save_stage 5_2_repair
