# ============================================================================
# check_floorplan.tcl -- floorplan and scan targets on the placed fal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]

# Targets of the specification. Placement repair and the port buffers move
# the cell area by about 1%, so utilization is held within one point.
set target_utilization 46.0
set utilization_margin 1.0
set target_aspect      1.4
set aspect_margin      0.01
set least_halo         2.0
set least_channel      18.0
set clock_centre_span  0.02

set failures 0

# Print one rule with its figure, and count it when it misses. A rule that
# cannot read what it needs misses as well.
proc rule {name script} {
    global failures
    if {[catch {uplevel 1 $script} result]} {
        set verdict FAIL
        set result "cannot read: [lindex [split $result \n] 0]"
    } else {
        lassign $result passed result
        set verdict [expr {$passed ? "pass" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-16s %s" $verdict $name $result]
}

if {![file readable $database]} {
    puts "FAIL  database         cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set die  [$block getDieArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

# ============================================================================
# Inventory
# ============================================================================

set srams {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

proc box {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc driver_master {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

proc sram {pattern} {
    global srams
    set found [lsearch -all -inline -regexp [lmap inst $srams {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "expected one SRAM named $pattern, found [llength $found]"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# ============================================================================
# Outline and utilization
# ============================================================================

# Standard cells after scan insertion over the rows, which the floorplan
# cut back to the SRAM halos and cleared of slivers. The tie cells that hold
# SI pins until the chains are stitched are not counted.
rule utilization {
    set si_ties {}
    foreach inst $cells {
        set term [$inst findITerm SI]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            dict set si_ties [$driver getInst] 1
        }
    }
    set cell_area 0.0
    foreach inst $cells {
        if {[dict exists $si_ties $inst]} continue
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box $row] x0 y0 x1 y1
        set row_area [expr {$row_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    }
    if {$row_area == 0} {
        error "no rows"
    }
    set percent [expr {100.0 * $cell_area / $row_area}]
    list [expr {abs($percent - $target_utilization) <= $utilization_margin}] \
        [format "%.2f %% (%.1f um2 of cells on %.1f um2 of rows, target %.1f +- %.1f)" \
            $percent $cell_area $row_area $target_utilization $utilization_margin]
}

rule aspect {
    set width  [microns [expr {$core_x1 - $core_x0}]]
    set height [microns [expr {$core_y1 - $core_y0}]]
    set aspect [expr {$width / $height}]
    list [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
        [format "%.3f (core %.3f x %.3f um, die %.3f x %.3f um)" $aspect $width $height \
            [microns [$die dx]] [microns [$die dy]]]
}

# ============================================================================
# SRAMs
# ============================================================================

set pairs {
    {^u_buf0[./]u_bank0[./]u_macro$} MY
    {^u_buf0[./]u_bank1[./]u_macro$} R0
    {^u_buf1[./]u_bank0[./]u_macro$} MY
    {^u_buf1[./]u_bank1[./]u_macro$} R0
}
set column {
    {^u_seed_mem[./]u_macro$}  R0
    {^u_state_mem[./]u_macro$} R0
}

rule orientation {
    set wrong {}
    foreach {pattern orientation} [concat $pairs $column] {
        set inst [sram $pattern]
        if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    if {[llength $srams] != 6} {
        lappend wrong "[llength $srams] SRAMs"
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "6 SRAMs fixed, bank 0 of each pair MY, the rest R0"}]
}

# Reader pairs flush with the north edge, west to east and back to back,
# and the column flush with the north-east corner, seed memory on top
rule north_edge {
    set wrong {}
    set previous ""
    foreach {pattern orientation} $pairs {
        set inst [sram $pattern]
        lassign [box $inst] x0 y0 x1 y1
        if {$y1 != $core_y1} {
            lappend wrong "[$inst getName] top [format %.3f [microns [expr {$core_y1 - $y1}]]] um below the core"
        }
        if {$previous ne "" && $x0 <= $previous} {
            lappend wrong "[$inst getName] out of order"
        }
        set previous $x1
    }
    lassign [box [sram [lindex $pairs 2]]] - - x1
    lassign [box [sram [lindex $pairs 4]]] x0
    set back_to_back [microns [expr {$x0 - $x1}]]
    if {abs($back_to_back - 2 * $least_halo) > 0.06} {
        lappend wrong [format "reader pairs %.3f um apart" $back_to_back]
    }
    set top $core_y1
    foreach {pattern orientation} $column {
        set inst [sram $pattern]
        lassign [box $inst] x0 y0 x1 y1
        set gap [microns [expr {$top - $y1}]]
        if {$x1 != $core_x1 || $gap > 2 * $least_halo + 0.05} {
            lappend wrong [format "%s %.3f um from the east edge, %.3f um below the one above" \
                [$inst getName] [microns [expr {$core_x1 - $x1}]] $gap]
        }
        set top $y0
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "4 banks on the north edge, pairs %.3f um apart, column in the north-east corner" $back_to_back]}]
}

# No cell or tap within the halo of any SRAM
rule halo {
    set halo_dbu [expr {round($least_halo * $dbu)}]
    set closest 1e9
    set intruders {}
    foreach sram_inst $srams {
        lassign [box $sram_inst] x0 y0 x1 y1
        foreach inst [concat $cells $taps] {
            lassign [box $inst] u0 v0 u1 v1
            set dx [expr {max($x0 - $u1, $u0 - $x1, 0)}]
            set dy [expr {max($y0 - $v1, $v0 - $y1, 0)}]
            set distance [expr {max($dx, $dy)}]
            if {$distance < $closest} {
                set closest $distance
            }
            if {$distance < $halo_dbu} {
                lappend intruders "[$inst getName] at [format %.3f [microns $distance]] um from [$sram_inst getName]"
            }
        }
    }
    list [expr {![llength $intruders]}] \
        [format "closest cell %.3f um from an SRAM (least %.1f)%s" [microns $closest] $least_halo \
            [expr {[llength $intruders] ? ", [llength $intruders] inside: [lrange $intruders 0 2]" : ""}]]
}

# The channel in front of each pin edge (west for R0, east for MY) reaches
# the next SRAM or the core edge, and its rows carry taps
rule channels {
    set wrong {}
    set figures {}
    foreach inst $srams {
        lassign [box $inst] x0 y0 x1 y1
        set west [expr {[$inst getOrient] eq "R0"}]
        set edge [expr {$west ? $x0 : $x1}]
        set far  [expr {$west ? $core_x0 : $core_x1}]
        foreach other $srams {
            if {$other eq $inst} continue
            lassign [box $other] u0 v0 u1 v1
            if {$v1 <= $y0 || $v0 >= $y1} continue
            if {$west && $u1 <= $edge} {
                set far [expr {max($far, $u1)}]
            } elseif {!$west && $u0 >= $edge} {
                set far [expr {min($far, $u0)}]
            }
        }
        set width [microns [expr {abs($edge - $far)}]]
        lappend figures [format %.2f $width]
        if {$width < $least_channel} {
            lappend wrong [format "%s %.3f um" [$inst getName] $width]
        }

        # Rows in the channel beside this SRAM
        set low  [expr {min($edge, $far)}]
        set high [expr {max($edge, $far)}]
        foreach row [$block getRows] {
            lassign [box $row] r0 s0 r1 s1
            if {$r1 <= $low || $r0 >= $high || $s1 <= $y0 || $s0 >= $y1} continue
            set tapped 0
            foreach tap $taps {
                lassign [box $tap] t0 w0 t1 w1
                if {$w0 >= $s0 && $w1 <= $s1 && $t0 >= $r0 && $t1 <= $r1} {
                    set tapped 1
                    break
                }
            }
            if {!$tapped} {
                lappend wrong "untapped row [$row getName] beside [$inst getName]"
            }
        }
    }
    list [expr {![llength $wrong]}] \
        "widths [join [lsort -real -unique $figures] {, }] um (least $least_channel)[expr {[llength $wrong] ? ", [join [lrange $wrong 0 3] {, }]" : ", every channel row tapped"}]"
}

# ============================================================================
# Pins
# ============================================================================

proc side {term} {
    global die
    lassign [box $term] x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

proc group_terms {patterns} {
    set terms {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend terms $term
                break
            }
        }
    }
    if {![llength $terms]} {
        error "no port matches $patterns"
    }
    return $terms
}

# Lowest and highest coordinate of a group along its edge
proc extent {terms axis} {
    set values {}
    foreach term $terms {
        lassign [box $term] x0 y0 x1 y1
        lappend values {*}[expr {$axis eq "x" ? [list $x0 $x1] : [list $y0 $y1]}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set port_groups {
    fe0      {fe0_*}                                              west
    fe1      {fe1_*}                                              west
    aln      {aln_*}                                              east
    desc     {desc_*}                                             south
    ahb      {ahb_*}                                              south
    control  {core_clk core_rst_n fabric_clk fabric_rst_n scan_*} south
}

rule pin_sides {
    set wrong {}
    set counts {}
    foreach {group patterns wanted} $port_groups {
        set terms [group_terms $patterns]
        lappend counts "$group [llength $terms] $wanted"
        foreach term $terms {
            if {[side $term] ne $wanted} {
                lappend wrong "[$term getName] [side $term]"
            }
        }
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] off: [lrange $wrong 0 4]" : [join $counts ", "]}]
}

# Reader 0 above reader 1 and both below the bank row, outputs below the
# memory column, AHB east of the descriptors in the east half, core_clk at
# the centre of the south edge
rule pin_order {
    set wrong {}
    lassign [extent [group_terms fe0_*] y] fe0_low fe0_high
    lassign [extent [group_terms fe1_*] y] fe1_low fe1_high
    lassign [box [sram [lindex $pairs 0]]] - row_bottom
    lassign [box [sram [lindex $column end-1]]] - column_bottom
    lassign [extent [group_terms aln_*] y] aln_low aln_high
    lassign [extent [group_terms desc_*] x] desc_low desc_high
    lassign [extent [group_terms ahb_*] x] ahb_low ahb_high
    lassign [box [$block findBTerm core_clk]] clock_x0 - clock_x1
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set offset [expr {abs(($clock_x0 + $clock_x1) / 2.0 - $centre) / [$die dx]}]
    if {$fe0_low <= $fe1_high} { lappend wrong "fe0 not above fe1" }
    if {$fe0_high >= $row_bottom} { lappend wrong "fe0 beside the bank row" }
    if {$aln_high >= $column_bottom} { lappend wrong "aln beside the memory column" }
    if {$ahb_low <= $desc_high} { lappend wrong "ahb not east of desc" }
    if {$ahb_low < $centre} { lappend wrong "ahb west of the centre" }
    if {$offset > $clock_centre_span} { lappend wrong [format "core_clk %.1f %% off centre" [expr {100 * $offset}]] }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "fe0 %.1f-%.1f above fe1 %.1f-%.1f um, aln top %.1f um below the column at %.1f, ahb from %.1f um east of desc at %.1f, core_clk %.2f %% off centre" \
            [microns $fe0_low] [microns $fe0_high] [microns $fe1_low] [microns $fe1_high] [microns $aln_high] [microns $column_bottom] \
            [microns $ahb_low] [microns $desc_high] [expr {100 * $offset}]]}]
}

# No other pin within three M5 tracks of core_clk on the south edge
set clock_pin_tracks 3
set m5_pitch         0.048

rule clock_pin_gap {
    lassign [box [$block findBTerm core_clk]] clock_x0 - clock_x1
    set clock_x [expr {($clock_x0 + $clock_x1) / 2.0}]
    set nearest ""
    set gap 1e9
    foreach term [$block getBTerms] {
        if {[$term getName] eq "core_clk" || [side $term] ne "south"} continue
        lassign [box $term] x0 - x1
        set distance [microns [expr {abs(($x0 + $x1) / 2.0 - $clock_x)}]]
        if {$distance < $gap} {
            set gap $distance
            set nearest [$term getName]
        }
    }
    set tracks [expr {$gap / $m5_pitch}]
    list [expr {$tracks >= $clock_pin_tracks - 0.01}] \
        [format "nearest pin %s %.3f um from core_clk (%.1f M5 tracks, at least %d)" \
            $nearest $gap $tracks $clock_pin_tracks]
}

# ============================================================================
# Routing layers
# ============================================================================

# Signals within M1 to M7 by the flow's setting and in the database, where
# the router takes its layers from, and M8 and M9 only for supply straps
# and pins
rule layers {
    set wrong {}
    set signal_top [[$tech findLayer M7] getRoutingLevel]
    set setting_low  [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
    set setting_high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    if {$setting_low < 1 || $setting_high > $signal_top} {
        lappend wrong "setting [join $signal_layers -]"
    }
    if {$supply_layers ne {M8 M9}} {
        lappend wrong "supply layers $supply_layers"
    }
    set low  [$block getMinRoutingLayer]
    set high [$block getMaxRoutingLayer]
    if {$low < 1 || $high < $low || $high > $signal_top} {
        lappend wrong "database layers $low-$high"
    }
    set supply_levels [lmap name $supply_layers {[$tech findLayer $name] getRoutingLevel}]
    set straps 0
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach shape [$pin getBoxes] {
                    set level [[$shape getTechLayer] getRoutingLevel]
                    if {(!$supply && $level > $signal_top) || ($supply && $level ni $supply_levels)} {
                        lappend wrong "pin [$term getName] on [[$shape getTechLayer] getName]"
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            if {!$supply} {
                lappend wrong "special wire on [$net getName]"
                continue
            }
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] in $supply_levels} {
                    incr straps
                }
            }
        }
    }
    if {!$straps} {
        lappend wrong "no supply straps on [join $supply_layers { and }]"
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] off: [lrange $wrong 0 3]" : "signals [join $signal_layers -] (database levels $low-$high), $straps supply straps and the supply pins on [join $supply_layers { and }], nothing else above M7"}]
}

# ============================================================================
# Scan
# ============================================================================

set flops {}
set plain {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        lappend plain $inst
    }
}

# Port that drives a net through buffers, inverters and clock gates, and
# the number of inversions on the way
proc source_port {net} {
    global sources
    if {$net eq "NULL"} {
        return {none 0}
    }
    if {[info exists sources($net)]} {
        return $sources($net)
    }
    set source {none 0}
    if {[llength [$net getBTerms]]} {
        set source [list [[lindex [$net getBTerms] 0] getName] 0]
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|ICG)} $master]} {
                set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
                lassign [source_port [$input getNet]] port inversions
                set source [list $port [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    set sources($net) $source
    return $source
}

rule scan_flops {
    set wrong {}
    foreach inst $cells {
        set term [$inst findITerm SE]
        if {$term eq "NULL"} continue
        lassign [source_port [$term getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            lappend wrong "[$inst getName] SE"
        }
    }
    if {![llength $flops]} {
        error "no scan flops"
    }
    list [expr {![llength $plain] && ![llength $wrong]}] \
        [format "%d of %d flops are scan flops%s" [llength $flops] [expr {[llength $flops] + [llength $plain]}] \
            [expr {[llength $wrong] ? ", [llength $wrong] enables off scan_en: [lrange $wrong 0 2]" : ", every SE driven by scan_en"}]]
}

# Before stitching every SI and scan_out is tied low. Once stitched, each
# scan_in reaches its scan_out through flops of one clock only, chains 0
# to 7 on core_clk within one flop of each other and chain 8 on fabric_clk.
# Bus ports are stored with escaped brackets
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc port {name} {
    foreach term [[ord::get_db_block] getBTerms] {
        if {[plain_name $term] eq $name} {
            return $term
        }
    }
    error "no port $name"
}

# The next scan flop or port on a net, through buffers and inverters
proc scan_successor {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    return [scan_successor [$output getNet]]
                }
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return ""
}

rule chains {
    set tied 0
    foreach inst $flops {
        if {[string match TIELO* [driver_master [$inst findITerm SI]]]} {
            incr tied
        }
    }
    set outputs [lsort -dictionary [lmap term [group_terms scan_out*] {plain_name $term}]]
    if {$tied == [llength $flops]} {
        set wrong {}
        foreach name $outputs {
            if {![string match TIELO* [driver_master [port $name]]]} {
                lappend wrong $name
            }
        }
        list [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "unstitched, but [join $wrong {, }] not tied low" : "not stitched yet: $tied SI pins and [llength $outputs] scan outputs tied low"}]
    } else {
        set wrong {}
        set lengths {}
        set seen 0
        for {set chain 0} {$chain < 9} {incr chain} {
            set net [[port "scan_in\[$chain\]"] getNet]
            set clocks {}
            set length 0
            set next [scan_successor $net]
            while {$next ne "" && [plain_name $next] ne "scan_out\[$chain\]"} {
                if {[catch {$next getMaster}]} {
                    lappend wrong "chain $chain ends on [$next getName]"
                    break
                }
                incr length
                if {$length > [llength $flops]} {
                    lappend wrong "chain $chain loops"
                    break
                }
                set clocks [lsort -unique [concat $clocks [lindex [source_port [[$next findITerm CLK] getNet]] 0]]]
                set next [scan_successor [[$next findITerm QN] getNet]]
            }
            if {$next eq ""} {
                lappend wrong "chain $chain is open after $length flops"
            }
            set wanted [expr {$chain < 8 ? "core_clk" : "fabric_clk"}]
            if {$clocks ne $wanted} {
                lappend wrong "chain $chain on $clocks"
            }
            lappend lengths $length
            incr seen $length
        }
        set core_lengths [lrange $lengths 0 7]
        if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
            lappend wrong "core chains unbalanced"
        }
        if {$seen != [llength $flops]} {
            lappend wrong "$seen of [llength $flops] flops on chains"
        }
        list [expr {![llength $wrong]}] \
            "lengths [join $lengths { }][expr {[llength $wrong] ? ", [join [lrange $wrong 0 3] {, }]" : ""}]"
    }
}

if {$failures} {
    puts "$failures rules missed"
    exit 1
}
puts "every rule met"
