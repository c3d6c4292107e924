# ============================================================================
# scan.tcl -- scan chain stitching of fal by location
# ============================================================================

# Sourced after global placement with the design loaded and setup.tcl read.
# The new port buffers are left where the next detailed placement finds
# them room.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set scan_core_chains 8
set scan_buffer      BUFx2_ASAP7_75t_L
set scan_band        [expr {round(5.4 * $dbu)}]

# ============================================================================
# Clock domains
# ============================================================================

# The port that clocks a pin, through clock gates and buffers. Flops behind
# a gate belong to the chains of its master clock.
proc scan_clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            ICG*    { set iterm [$inst findITerm CLK] }
            BUF*    -
            CKBUF*  { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
}

set scan_flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
    }
    set box [$inst getBBox]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend scan_flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
                                         [$leaf getName]]
}

# ============================================================================
# Order
# ============================================================================

# A serpentine through bands of 5.4 um, up or down
proc scan_serpentine {flops upward} {
    global scan_band
    set banded {}
    foreach flop $flops {
        lappend banded [list [expr {[lindex $flop 1] / $scan_band}] {*}$flop]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set result {}
    set forward 1
    set bands [lsort -integer -unique $order [lmap flop $banded {lindex $flop 0}]]
    foreach band $bands {
        set row [lsearch -all -inline -exact -integer -index 0 $banded $band]
        set row [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
        foreach flop $row {
            lappend result [lrange $flop 1 end]
        }
        set forward [expr {!$forward}]
    }
    return $result
}

# Each chain takes one strip of the core, runs up its west half and down
# its east half, so both its ends lie near the scan pins on the south edge
proc scan_strip {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half  [expr {([llength $flops] + 1) / 2}]
    return [scan_group [concat [scan_serpentine [lrange $flops 0 $half-1] 1] \
                               [scan_serpentine [lrange $flops $half end] 0]]]
}

# Flops on one clock net (one clock gate's output, or the free clock) are
# kept together in the order of their first appearance along the serpentine.
# Neighbours in a chain then share a clock branch, so that a shift path sees
# little skew and needs no hold buffer; a chain changes branch once for
# each gate in its strip.
proc scan_group {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    return [concat {*}[dict values $groups]]
}

# No chain ends on the first stage of a synchronizer, whose output must
# reach nothing but the second stage once scan_en is held low
proc scan_fix_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *u_sync*meta_q* [[lindex $chain $index 2] getName]]} break
    }
    if {$index < 0} {
        error "a scan chain holds only synchronizer first stages"
    }
    set last [lindex $chain end]
    lset chain end [lindex $chain $index]
    lset chain $index $last
    return $chain
}

# Chains 0 to 7 share the core flops in strips of equal count from west to
# east, and chain 8 holds every fabric flop
set core_flops [lsort -integer -index 0 [dict get $scan_flops core_clk]]
set core_count [llength $core_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set next [expr {($chain + 1) * $core_count / $scan_core_chains}]
    lappend chains core_clk [scan_fix_end [scan_strip [lrange $core_flops $first $next-1]]]
    set first $next
}
lappend chains fabric_clk [scan_fix_end [scan_strip [dict get $scan_flops fabric_clk]]]

# ============================================================================
# Stitching
# ============================================================================

proc scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Disconnect a pin or port from its tie cell, and remove the tie once it
# drives nothing
proc scan_untie {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "[$net getName] is not held by a tie cell, so the chains seem stitched already"
    }
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Bus ports are stored with escaped brackets
proc scan_port {name} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string map {\\ {}} [$port getName]] eq $name} {
            return $port
        }
    }
    error "no port $name"
}

proc scan_add_buffer {name x y input output} {
    global scan_buffer
    set master [[ord::get_db] findMaster $scan_buffer]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

if {[[[scan_port "scan_in\[0\]"] getNet] getITermCount]} {
    error "scan_in\[0\] drives a pin already, so the chains seem stitched"
}

set core_area [$block getCoreArea]
set removed_ties 0
set index 0
foreach {clock chain} $chains {
    # scan_in port through its buffer beside the pin
    set port     [scan_port "scan_in\[$index\]"]
    set port_net [$port getNet]
    set pin_box  [$port getBBox]
    set input    [odb::dbNet_create $block scan_in_${index}_buffered]
    scan_add_buffer scan_in_buffer_$index [$pin_box xMin] [$core_area yMin] $port_net $input

    set previous $input
    foreach flop $chain {
        set inst [lindex $flop 2]
        set si   [$inst findITerm SI]
        set old  [$si getNet]
        $si disconnect
        scan_untie $old
        incr removed_ties
        $si connect $previous
        set previous [scan_net [$inst findITerm QN] [$inst getName]_scan_qn]
    }

    # Last QN to scan_out through a buffer beside the last flop, in place of
    # the tie that held the port low
    set port     [scan_port "scan_out\[$index\]"]
    set port_net [$port getNet]
    set tie      [$port_net getFirstOutput]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not tied low, so the chains seem stitched already"
    }
    odb::dbInst_destroy [$tie getInst]
    lassign [lindex $chain end] x y
    scan_add_buffer scan_out_buffer_$index $x $y $previous $port_net
    incr index
}
global_connect

# ============================================================================
# Reports
# ============================================================================

# Every SDFHx1 passes its state inverted to QN, and each chain links QN to
# the next SI, so each stage inverts once
file mkdir $build/reports
set handle [open $build/chains.txt w]
puts $handle "# [string repeat = 76]"
puts $handle "# chains.txt -- scan chains of fal, written by flow/fal/scan.tcl"
puts $handle "# [string repeat = 76]"
puts $handle "#"
puts $handle "# Each chain line gives the chain, its clock, its length N and its ports,"
puts $handle "# and is followed by its flops from scan_in to scan_out. After a shift the"
puts $handle "# flop at position k (from 1) holds the bit applied at scan_in k cycles"
puts $handle "# earlier, inverted when k is even, and scan_out shows the bit applied N"
puts $handle "# cycles earlier, inverted when N is odd."
set index 0
set lengths {}
foreach {clock chain} $chains {
    puts $handle "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    set position 0
    foreach flop $chain {
        puts $handle "[incr position] [string map {\\ {}} [[lindex $flop 2] getName]]"
    }
    lappend lengths $index $clock [llength $chain]
    incr index
}
close $handle

set handle [open $build/reports/scan.txt w]
puts $handle [format "%-6s %-11s %7s" chain clock flops]
foreach {index clock length} $lengths {
    puts $handle [format "%-6d %-11s %7d" $index $clock $length]
}
puts $handle [format "%-18s %7d" "SI ties removed" $removed_ties]
close $handle
puts [exec cat $build/reports/scan.txt]
