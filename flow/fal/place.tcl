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

# With one free site beside each cell the cells need 59% of the core left
# beside the SRAMs, so the placer raises the 0.55 target to that uniform
# density (GPL-0302), and a lower target changes nothing (runs/11).
# Routability mode spreads the window selects, whose 12 read ports are the
# densest wiring of the block.
# Each cell keeps one site free on its right from global placement on, so
# that the M2 pins of neighbouring cells leave room for end-of-line spacing
# (runs/09: nine in ten markers of the first router pass stood at M2
# end-of-line rules beside cell pins).
set_placement_padding -global -right 1
global_placement -timing_driven -routability_driven -density 0.55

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
