# ============================================================================
# place.tcl -- global and detailed placement of fal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
suppress_message STA 1212

load_stage $build/2_floorplan.odb

# ============================================================================
# Global placement
# ============================================================================

# Routability mode spreads the window selects, whose 12 read ports are the
# densest wiring of the block. The free sites of the crowded cells
# (load_stage) count only from legalization on, because the global placer
# does not read them.
global_placement -timing_driven -routability_driven -density 0.55

# ============================================================================
# Window spreading
# ============================================================================

# The placer spreads the select logic of the two windows as evenly as the
# rest, 46% of the area in the middle of each, and the router left most of
# its markers over it (runs/11). The pin density adjustment already holds
# the target at its least feasible value (GPL-0302), so a partial blockage
# takes 29% of the middle of each window's logic, and the placer runs again
# from the first placement. Those middles then hold 37% (runs/12). The
# placer's incremental mode does nothing once every cell is placed.
set window_density 71

# Cells that a window's registers reach before the next register
proc window_logic {prefix} {
    set block [ord::get_db_block]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.entry* [$inst getName]]} {
            lappend front $inst
        }
    }
    set reached [dict create]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {![$output isOutputSignal] || $net eq "NULL"} continue
                foreach input [$net getITerms] {
                    set load [$input getInst]
                    if {![$input isInputSignal] || [dict exists $reached [$load getName]]} continue
                    dict set reached [$load getName] $load
                    if {![[$load getMaster] isSequential]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $reached]
}

# Box of the middle 80% of the cell centres, in microns
proc middle_box {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low  [expr {int(0.1 * ([llength $xs] - 1))}]
    set high [expr {int(0.9 * ([llength $xs] - 1))}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set dbu [[ord::get_db_block] getDefUnits]
foreach window {u_window0 u_window1} {
    set cells [window_logic $window]
    set box   [middle_box $cells]
    puts [format "%s: %d cells, blockage at %.1f %.1f %.1f %.1f um" $window [llength $cells] {*}$box]
    create_blockage -region $box -max_density $window_density
}
global_placement -timing_driven -routability_driven -density 0.55 -skip_initial_place

# The legalizer takes the half-density channel blockages for full ones, and
# has served their purpose here, so they go before it runs
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Repair
# ============================================================================

# Synthesis leaves one tie cell for each constant, which can have a hundred
# loads. Each load gets its own tie cell, placed beside it.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# Every port that switches gets its own buffer beside the pin
estimate_parasitics -placement
buffer_ports -inputs -outputs

repair_design

# ============================================================================
# Scan chains
# ============================================================================

# Chains are stitched by location once global placement has fixed where the
# flops stand, and the detailed placer then finds room for the port buffers
source $root/flow/fal/scan.tcl

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports and checks
# ============================================================================

# Port buffers and repair cells join the supply nets
global_connect

estimate_parasitics -placement
report_stage 3_place

check_macros
check_supplies
check_constraints
save_stage 3_place
