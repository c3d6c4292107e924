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
# route reads the whole design and visits every region once (13.6 minutes
# for the first round on run 14's route at 7 threads, trial 15B), so
# everything goes into one call a round.
#
# Extraction drops the router's patches from the wires in memory, so no
# session both extracts and routes: each extraction (route_extract.tcl) and
# each round (route_round.tcl) is an OpenROAD session of its own, started
# from here, and a round reads the database fresh with the SPEF that the
# extraction before it wrote (runs/15).

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/fal/route_common.tcl

set report_file $build/reports/5_2_repair.txt
close [open $report_file w]
file delete -force $build/reports/5_2_repair_drc.rpt $build/reports/5_2_hold.txt

# An OpenROAD session of one of this stage's scripts, with the given
# environment, its log into this one's
proc session {script args} {
    global root
    foreach {name value} $args {
        set ::env($name) $value
    }
    exec openroad -no_init -threads 4 -exit $root/flow/fal/$script >@ stdout 2>@ stderr
}

# Worst hold slack (ps) over every corner, as the last extraction wrote it
proc worst_hold {} {
    global build
    set handle [open $build/reports/5_2_hold.txt r]
    set text [string trim [read $handle]]
    close $handle
    if {![string is double -strict $text]} {
        error "route_repair: unparsed hold slack '$text'"
    }
    return $text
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

# A route with more markers than this is unfinished: repair would route
# most of it again, so it goes on unrepaired and its markers stand
set marker_limit 1000

session route_extract.tcl REPAIR_EXTRACT 5_route REPAIR_TITLE "Routed, extracted, before repair"
set markers [read_markers $build/reports/5_route_drc.rpt]
note [format "\n%-30s %10d" "router markers" [llength $markers]]

if {$rounds == 0} {
    note [format "%-30s %10s" "nets routed again" "none: REPAIR_ROUNDS=0"]
    pass_route_through
} elseif {[llength $markers] <= $marker_limit} {
    # The edits move cells whose nets keep their extracted parasitics until
    # the wiring is extracted again: a clock driver moved to its registers
    # (runs/13) clocked them 9 ps earlier on the new wiring than repair
    # had seen, and hold on paths from them fell from 10 to 0.6 ps. A second
    # round repairs hold alone, and routes the markers left again, when less
    # than half the hold margin is left or any marker is.
    session route_round.tcl REPAIR_ROUND 1 REPAIR_INPUT 5_route \
        REPAIR_MARKERS $build/reports/5_route_drc.rpt
    session route_extract.tcl REPAIR_EXTRACT 5_2_repair REPAIR_TITLE "After round 1"
    set left [read_markers $build/reports/5_2_repair_drc.rpt]
    if {([worst_hold] < 5.0 || [llength $left]) && [llength $left] <= $marker_limit} {
        session route_round.tcl REPAIR_ROUND 2 REPAIR_INPUT 5_2_repair \
            REPAIR_MARKERS $build/reports/5_2_repair_drc.rpt
        session route_extract.tcl REPAIR_EXTRACT 5_2_repair REPAIR_TITLE "After round 2"
    }
} else {
    note [format "%-30s %10s" "nets routed again" "none: over $marker_limit markers"]
    pass_route_through
}
puts [exec cat $report_file]
