# ============================================================================
# shares.tcl -- gating, threshold and area figures for measure.py
# ============================================================================

source [file join [file dirname [info script]] .. flow fal setup.tcl]
suppress_message STA 1212

# The setup corner's Liberty tells flops from other cells
define_corners $setup_corner
foreach {name tag voltage temperature} $corners {
    if {$name ne $setup_corner} continue
    foreach vt $vt_flavours {
        foreach file [liberty_files $tag $vt] {
            read_liberty $file
        }
    }
}
foreach file $macro_libs {
    read_liberty $file
}
read_db $::env(MEASURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set handle [open $::env(MEASURE_DATA) w]

# ============================================================================
# Clock gating
# ============================================================================

# Source of a clock pin, followed back through buffers, inverters and
# clock gates: the port name, or the cell that stopped the walk, and the
# number of clock gates passed
proc clock_origin {iterm} {
    set gates 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unconnected $gates]
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $gates]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven $gates]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return [list $master $gates]
        }
        set iterm [lindex $inputs 0]
    }
    return [list loop $gates]
}

set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_name [$pin port]]]
    lassign [clock_origin $iterm] origin gates
    puts $handle "flop [$inst getName] [[$inst getMaster] getName] $origin $gates"
    lappend flops $inst
}

# Scan inputs still on a tie cell or open show an unstitched netlist
set tied 0
foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        incr tied
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr tied
    }
}
puts $handle "scan_inputs_tied $tied"

# ============================================================================
# Cells and area
# ============================================================================

set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    puts $handle [format "master %s %s %d %.4f %.4f" $name [$master getType] $count \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc box_microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {double($value) / $dbu}]
    }]
}
puts $handle "core [box_microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $handle "macro [$inst getName] [box_microns [$inst getBBox]]"
    }
}

puts $handle "complete"
close $handle
