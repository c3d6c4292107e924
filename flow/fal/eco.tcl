# ============================================================================
# eco.tcl -- functional ECO on the frozen fal database
# ============================================================================

# Reads release 1.1's final database from BUILD and writes the changed and
# routed database to ECO_BUILD/5_eco.odb; eco_finish.tcl fills and streams
# it. The logic comes from ECO_BUILD/cones.tcl (flow/fal/eco_cones.py): new
# registers, copied cells and the endpoints they drive.

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/fal/route_common.tcl
suppress_message STA 1212

set ::clock_tree_built 1
set eco $::env(ECO_BUILD)
file mkdir $eco/reports
set report_file $eco/reports/5_eco.txt
close [open $report_file w]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# ECO_START names another start database (without suffix) for a trial; its
# parasitics are read where it has a SPEF beside it
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/6_final"}]
load_routed_stage $start.odb [expr {[file exists $start.spef] ? "$start.spef" : ""}]
set block [ord::get_db_block]
set db [ord::get_db]
source $eco/cones.tcl

# ============================================================================
# Start state
# ============================================================================

# Master and place of every start cell, and the pins of every net, to count
# what the change touches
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

# Fillers leave with their wires untouched and come back in eco_finish.tcl
set fillers [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr filler_count
    }
}
note [format "%-30s %10d" "fillers removed" $filler_count]

set cells_before [cell_states]
set nets_before  [net_states]
set_route_layers
global_route -start_incremental

# ============================================================================
# Lookups
# ============================================================================

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name in the database"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# New registers
# ============================================================================

# A new register is a scan flop on the clock branch of a register that the
# patched netlist clocks with it (the same clock gate, or the free clock),
# the one nearest the cells its cone reads. It joins that register's scan
# chain right after it, with its scan enable.
proc chains_read {file} {
    set chains {}
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^#} $line] || $line eq ""} continue
        if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length in out]} {
            lappend chains [dict create index $index clock $clock in $in out $out flops {}]
        } elseif {[regexp {^(\d+) (\S+)$} $line -> position name]} {
            set chain [lindex $chains end]
            dict lappend chain flops $name
            lset chains end $chain
        } else {
            close $handle
            error "eco: unparsed line '$line' in $file"
        }
    }
    close $handle
    return $chains
}

set chains [chains_read $build/chains.txt]

# Where the starts of a cone lie: the drivers of every database net and
# register pin it reads
proc cone_anchor {references} {
    set xs {}
    set ys {}
    foreach reference $references {
        lassign $reference kind name pin
        switch -- $kind {
            pin     { set iterm [[find_inst $name] findITerm $pin] }
            old     -
            inverse { set iterm [[find_net $name] getFirstOutput] }
            default { continue }
        }
        if {$iterm eq "NULL"} continue
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set scan_master [$db findMaster $scan_flop]
set new_flop_nets [dict create]
set registers_added {}
foreach entry $eco_new_registers {
    lassign $entry name master siblings

    # Starts of the cells that read or feed the new register
    set references {}
    foreach cell $eco_cells {
        foreach connection [lindex $cell 2] {
            lappend references [lindex $connection 1]
        }
    }
    foreach endpoint $eco_endpoints {
        if {[lindex $endpoint 1] eq $name} {
            lappend references [lindex $endpoint 3]
        }
    }
    set anchor [cone_anchor $references]

    # Nearest sibling register
    set best {}
    foreach sibling $siblings {
        set inst [find_inst $sibling]
        lassign [iterm_center [$inst findITerm CLK]] x y
        set distance [expr {[llength $anchor] ? abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) : 0}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $inst $x $y]
        }
    }
    lassign $best - sibling x y

    # The register and its output net
    set inst [odb::dbInst_create $block $scan_master $name]
    set output [odb::dbNet_create $block eco1_[string map {\\ "" [ _ ] _ . _} $name]_qn]
    [$inst findITerm QN] connect $output
    [$inst findITerm CLK] connect [pin_net $sibling CLK]
    [$inst findITerm SE] connect [pin_net $sibling SE]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set new_flop_nets $name $output

    # Chain: sibling, new register, the sibling's old successor
    set sibling_name [string map {\\ ""} [$sibling getName]]
    set found 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set position [lsearch -exact [dict get $chain flops] $sibling_name]
        if {$position < 0} continue
        set sibling_output [pin_net $sibling QN]
        set successors [dict get $chain flops]
        if {$position + 1 < [llength $successors]} {
            set successor [[find_inst [string map {[ \\[ ] \\]} [lindex $successors $position+1]]] findITerm SI]
        } else {
            set successor [[find_inst scan_out_buffer_[dict get $chain index]] findITerm A]
        }
        if {[$successor getNet] ne $sibling_output} {
            error "eco: the scan chain after $sibling_name is not as chains.txt gives it"
        }
        $successor disconnect
        $successor connect $output
        [$inst findITerm SI] connect $sibling_output
        dict set chain flops [linsert $successors $position+1 [string map {\\ ""} $name]]
        lset chains $index $chain
        set found 1
        break
    }
    if {!$found} {
        error "eco: $sibling_name is in no scan chain"
    }
    lappend registers_added $name
    note [format "new register %s beside %s" $name $sibling_name]
}

# ============================================================================
# Copied cells
# ============================================================================

# The net that a cone reference names; inverted database nets and
# constants get a cell of their own
set made_nets [dict create]
set added_cells {}
proc reference_net {reference} {
    global block db made_nets added_cells new_flop_nets tie_high tie_low
    lassign $reference kind name pin
    switch -- $kind {
        net {
            if {![dict exists $made_nets $name]} {
                dict set made_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $made_nets $name]
        }
        old  { return [find_net $name] }
        pin  { return [pin_net [find_inst $name] $pin] }
        new  { return [dict get $new_flop_nets $name] }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
            }
            if {$port eq "NULL"} {
                error "eco: no port $name"
            }
            return [$port getNet]
        }
        inverse {
            set key inverse_$name
            if {![dict exists $made_nets $key]} {
                set input [find_net $name]
                set output [odb::dbNet_create $block eco1_not_[dict size $made_nets]]
                set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco1_inv_[dict size $made_nets]]
                [$inst findITerm A] connect $input
                [$inst findITerm Y] connect $output
                lappend added_cells $inst
                dict set made_nets $key $output
            }
            return [dict get $made_nets $key]
        }
        const {
            set key const_$name
            if {![dict exists $made_nets $key]} {
                lassign [expr {$name ? $tie_high : $tie_low}] master tie_pin
                set output [odb::dbNet_create $block eco1_tie_$name]
                set inst [odb::dbInst_create $block [$db findMaster $master] eco1_tie_$name]
                [$inst findITerm $tie_pin] connect $output
                lappend added_cells $inst
                dict set made_nets $key $output
            }
            return [dict get $made_nets $key]
        }
        default { error "eco: unknown reference $reference" }
    }
}

foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name ($master) could not be made"
    }
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend added_cells $inst
}

# ============================================================================
# Endpoints
# ============================================================================

# The clock gate of a register: up its clock net through the tree's buffers
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: no clock gate above [$inst getName]"
        }
        set cell [$driver getInst]
        switch -glob -- [[$cell getMaster] getName] {
            ICG*    { return $cell }
            BUF*    -
            CKBUF*  -
            HB*     { set iterm [$cell findITerm A] }
            default { error "eco: [$cell getName] stands between [$inst getName] and its clock gate" }
        }
    }
}

set released {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin reference
    set inst [find_inst $name]
    if {$kind eq "gate"} {
        set inst [clock_gate_of $inst]
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set new [reference_net $reference]
    if {$old eq $new} continue
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
    }
    $iterm connect $new
    note [format "%-8s %s/%s from %s to %s" $kind [$inst getName] $pin \
        [expr {$old eq "NULL" ? "none" : [$old getName]}] [$new getName]]
}

# ============================================================================
# Dead logic
# ============================================================================

# A combinational cell whose outputs drive nothing goes, and so on up its
# inputs; registers, clock gates and macros stay
set removed {}
set pending $released
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTermCount] > 0} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master] || [string match {ICG*} $master] \
        || [[$cell getMaster] isBlock]} continue
    set live 0
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set live 1
        }
    }
    if {$live} continue
    foreach iterm [$cell getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] in {SIGNAL CLOCK}} {
            lappend pending $input
        }
    }
    lappend removed "[$cell getName] $master"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}
note [format "%-30s %10d" "cells removed" [llength $removed]]
foreach line $removed {
    note "  removed $line"
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the middle of the placed pins on its nets, new
# cells after their neighbours, and legalization then moves only new cells
proc place_new {cells} {
    set placed {}
    for {set pass 0} {$pass < 4 && [llength $placed] < [llength $cells]} {incr pass} {
        foreach inst $cells {
            if {$inst in $placed} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                    if {[$neighbour getPlacementStatus] eq "UNPLACED"} continue
                    lassign [iterm_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            set master [$inst getMaster]
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
    }
    if {[llength $placed] < [llength $cells]} {
        error "eco: [expr {[llength $cells] - [llength $placed]}] new cells have no placed neighbour"
    }
}
place_new $added_cells

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note [format "%-30s %10d" "start cells locked" [llength $locked]]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Legalization moved no start cell
set moved 0
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
        incr moved
    }
}
if {$moved} {
    error "eco: legalization moved $moved start cells"
}
note [format "%-30s %10d" "cells added" [expr {[llength $added_cells] + [llength $registers_added]}]]

# ============================================================================
# Route
# ============================================================================

# Every net whose pins changed, and every new net, is routed again in the
# router's ECO mode; the rest keeps its wires
set changed {}
dict for {name pins} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
note [format "%-30s %10d" "nets changed" [llength $changed]]
lassign [route_again $changed $eco/reports/5_eco_drc.rpt $route_threads {} 10] cleared left
note [format "%-30s %10d" "nets with wires removed" $cleared]
note [format "%-30s %10d" "markers left" [llength $left]]
list_markers $left note
if {![file exists $eco/reports/5_eco_drc.rpt]} {
    write_markers $left $eco/reports/5_eco_drc.rpt
}
set antennas [check_antennas -report_file $eco/reports/5_eco_antenna.txt]
note [format "%-30s %10d" "antenna violations" $antennas]

# ============================================================================
# Outputs
# ============================================================================

set handle [open $eco/chains.txt w]
puts $handle "# [string repeat = 76]"
puts $handle "# chains.txt -- scan chains of the fal ECO, written by flow/fal/eco.tcl"
puts $handle "# [string repeat = 76]"
puts $handle "#"
puts $handle "# The chains of the start database with the new registers inserted; the"
puts $handle "# format is that of flow/fal/scan.tcl."
foreach chain $chains {
    set flops [dict get $chain flops]
    puts $handle "chain [dict get $chain index] [dict get $chain clock] [llength $flops] [dict get $chain in] [dict get $chain out]"
    set position 0
    foreach flop $flops {
        puts $handle "[incr position] $flop"
    }
}
close $handle

write_db $eco/5_eco.odb
