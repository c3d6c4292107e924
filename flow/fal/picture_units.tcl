# ============================================================================
# picture_units.tcl -- boxes of the final fal tagged by RTL unit
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Units
# ============================================================================

# Tag and top-level instances of each group drawn in its own colour. The
# SRAM wrappers go with the unit that drives their requests.
set units {
    window0   {u_window0}
    window1   {u_window1}
    interp0   {u_interp0}
    interp1   {u_interp1}
    reader0   {u_stitch0 u_buf0 u_fill0}
    reader1   {u_stitch1 u_buf1 u_fill1}
    loops     {u_timing u_skew}
    sequencer {u_seq u_addr u_state_mem u_seed_mem}
    host      {u_ahb u_regs}
}
foreach {tag instances} $units {
    foreach instance $instances {
        dict set unit_of $instance $tag
    }
}

# ============================================================================
# Cells
# ============================================================================

# Fillers, taps and end caps are left out
set cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "DIST"} continue
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set index 0
foreach inst $cells {
    set number([$inst getName]) $index
    set unit($index) ""
    incr index
}

# ============================================================================
# Clock tree
# ============================================================================

# Walk up from every clock pin through buffers, inverters and the clock
# input of gates. Nets on the way are kept out of the unit vote below.
set clock_nets {}
set queue {}
foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            lappend queue $iterm
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![info exists number([$inst getName])]} continue
        set unit($number([$inst getName])) clock
        if {[string match ICG* $master]} {
            lappend queue [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
}

# Dummy loads that balance the tree hang from its nets as well
foreach net_name [dict keys $clock_nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [info exists number($name)]
                && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            set unit($number($name)) clock
        }
    }
}

# ============================================================================
# Named cells
# ============================================================================

# Flops and a few kept cells carry the instance path of their unit
set named [dict create]
foreach inst $cells {
    set index $number([$inst getName])
    if {$unit($index) ne ""} continue
    set top [lindex [split [$inst getName] ./] 0]
    if {[dict exists $unit_of $top]} {
        set unit($index) [dict get $unit_of $top]
        set fixed($index) 1
        dict incr named $unit($index)
    } elseif {[string match u_* $top]} {
        error "cell [$inst getName] belongs to no unit"
    }
}

# A unit without a named cell, or a named cell without a unit, means that
# the list above no longer matches the RTL
foreach tag [dict keys $units] {
    if {![dict exists $named $tag]} {
        error "no cell of unit $tag ([dict get $units $tag]) found in $build/6_final.odb"
    }
}

# ============================================================================
# Unit vote
# ============================================================================

# Neighbours of a cell are the other cells on its signal nets. Nets of
# more than 24 pins (resets, scan enable, ties) are left out, because
# they join every unit.
set max_pins 24
foreach index [array names unit] {
    set neighbours($index) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $clock_nets [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[info exists number($name)]} {
            lappend pins $number($name)
        }
    }
    if {[llength $pins] < 2 || [llength $pins] > $max_pins} continue
    foreach member $pins {
        foreach other $pins {
            if {$other != $member} {
                lappend neighbours($member) $other
            }
        }
    }
}

# Every unnamed cell takes the most common unit among its neighbours, ties
# going to the unit it had. A few cells between two units can alternate
# for ever, so the vote stops after 20 rounds.
set free {}
foreach index [lsort -integer [array names unit]] {
    if {$unit($index) ne "clock" && ![info exists fixed($index)]} {
        lappend free $index
    }
}
for {set round 1} {$round <= 20} {incr round} {
    set changes {}
    foreach index $free {
        set votes [dict create]
        foreach other $neighbours($index) {
            set tag $unit($other)
            if {$tag ne "" && $tag ne "clock"} {
                dict incr votes $tag
            }
        }
        set best $unit($index)
        set most 0
        if {[dict exists $votes $best]} {
            set most [dict get $votes $best]
        }
        dict for {tag count} $votes {
            if {$count > $most} {
                set best $tag
                set most $count
            }
        }
        if {$best ne $unit($index)} {
            lappend changes $index $best
        }
    }
    if {![llength $changes]} break
    foreach {index tag} $changes {
        set unit($index) $tag
    }
}
puts "unit vote: [expr {min($round, 20)}] rounds, [expr {[llength $changes] / 2}] cells changed in the last"

# Cells that no vote reached are shown as other logic
foreach index $free {
    if {$unit($index) eq ""} {
        set unit($index) other
    }
}

# ============================================================================
# Box list
# ============================================================================

# One line a box in database units: kind, tag or name, x0, y0, x1, y1
set handle [open $build/reports/6_units.boxes w]
set die [$block getDieArea]
puts $handle "die fal [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $macros {
    set box [$inst getBBox]
    puts $handle "sram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst $cells {
    set index $number([$inst getName])
    set box [$inst getBBox]
    puts $handle "cell $unit($index) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lappend members($unit($index)) $index
    set centre_x($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y($index) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area($index) [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    puts $handle "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

# ============================================================================
# Unit summary
# ============================================================================

# The span holds the middle 80% of a unit's cells in x and in y, so that
# stray cells do not stretch it to the die
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set handle [open $build/reports/6_units.txt w]
set title [format "%-10s %6s %6s %8s %15s %31s" unit cells named "area um2" "centre um" "span x, y (10-90%) um"]
puts $handle $title
puts $title
foreach tag [concat [dict keys $units] clock other] {
    if {![info exists members($tag)]} {
        set members($tag) {}
    }
    set xs {}
    set ys {}
    set total 0.0
    set kept 0
    foreach index $members($tag) {
        lappend xs $centre_x($index)
        lappend ys $centre_y($index)
        set total [expr {$total + $area($index)}]
        if {[info exists fixed($index)]} {
            incr kept
        }
    }
    if {![llength $xs]} {
        set line [format "%-10s %6d" $tag 0]
    } else {
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set line [format "%-10s %6d %6d %8.1f %7.1f %7.1f %7.1f-%-7.1f %7.1f-%-7.1f" \
            $tag [llength $xs] $kept $total $mean_x $mean_y \
            [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
    }
    puts $handle $line
    puts $line
}
close $handle
