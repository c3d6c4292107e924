# ============================================================================
# power.tcl -- TT power of fal from simulated activity
# ============================================================================

source [file join [file dirname [info script]] .. flow fal setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
suppress_message STA 1212

set out $::env(POWER_OUT)

# ============================================================================
# Libraries
# ============================================================================

foreach vt $vt_flavours {
    foreach file [liberty_files TT $vt] {
        read_liberty $file
    }
}
foreach file $macro_libs {
    read_liberty $file
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

# The placed database gives wire estimates when no extraction is given.
# A bare netlist is timed with pin loads only.
if {$::env(POWER_ODB) ne ""} {
    read_db $::env(POWER_ODB)
} else {
    read_lefs
    read_verilog $::env(POWER_NETLIST)
    link_design $design
}

# The tree is built, so the clocks propagate
set ::clock_tree_built 1
read_checked_sdc $root/constraints/fal.func.sdc

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ($::env(POWER_SPEF))"
} elseif {$::env(POWER_ODB) ne ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set parasitics "none (pin loads only)"
}
puts "POWER parasitics $parasitics"


# ============================================================================
# Power of each run
# ============================================================================

# Every run annotates the same pins, so each read replaces the last one
foreach {run activity} $::env(POWER_ACTIVITY) {
    read_saif -scope $::env(POWER_SCOPE) $activity
    report_activity_annotation > $out/${run}_annotation.txt
    report_activity_annotation -report_unannotated > $out/${run}_unannotated.txt
    report_power -digits 4 > $out/${run}_power.txt
    report_power -format json -digits 6 > $out/${run}_power.json
    puts "POWER reported $run"
}
