# ============================================================================
# floorplan.tcl -- outline, SRAMs, pins, grid and scan flops of fal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
suppress_message STA 1212

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/1_synth.v"}]
file mkdir $build/reports

read_libraries
read_lefs
read_verilog $netlist
link_design $design
bar_cells
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# ============================================================================
# SRAMs
# ============================================================================

# Reader pairs from the north-west corner, west to east. The left bank of
# each pair is mirrored, so both face their pins (west edge on M4) into the
# channel between them, and the pairs stand back to back.
set reader_pairs {
    {u_buf0 u_bank0 u_macro}  fakeram_256x64   MY
    {u_buf0 u_bank1 u_macro}  fakeram_256x64   R0
    {u_buf1 u_bank0 u_macro}  fakeram_256x64   MY
    {u_buf1 u_bank1 u_macro}  fakeram_256x64   R0
}

# Column at the north-east corner, top down, pins facing west into the
# channel beside reader 1's pair. The state memory is the lower one because
# both loops write and read it, and the seed memory only feeds them.
set memory_column {
    {u_seed_mem u_macro}      fakeram7_128x64  R0
    {u_state_mem u_macro}     fakeram7_128x64  R0
}

# A channel of 18.2 um leaves 14.04 um of rows between the 2 um halos, so
# every channel row keeps its taps after rounding to the site grid
set halo    2.0
set channel 18.2
set sliver  14.0

proc find_sram {path master} {
    set pattern "^[join $path {[./]}]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master at [join $path /], found [llength $found]"
    }
    return [lindex $found 0]
}

# Each entry: instance, offset, width, height, orientation. Reader banks
# are offset from the core's west edge, column memories from its top.
set row {}
set offset 0.0
foreach {path master orientation} $reader_pairs {
    set inst   [find_sram $path $master]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    lappend row [list $inst $offset $width $height $orientation]
    if {$orientation eq "MY"} {
        set offset [expr {$offset + $width + $channel}]
    } else {
        set offset [expr {$offset + $width + 2 * $halo}]
    }
}
set row_end [expr {$offset - 2 * $halo}]

# The gap inside the column is rounded up to the M4 pitch, so the lower
# SRAM's pins stay on tracks too
set m4_pitch   0.048
set column_gap [expr {ceil(2 * $halo / $m4_pitch - 1e-6) * $m4_pitch}]
set column {}
set offset 0.0
foreach {path master orientation} $memory_column {
    set inst   [find_sram $path $master]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    lappend column [list $inst $offset $width $height $orientation]
    set offset [expr {$offset + $height + $column_gap}]
}
set column_width [tcl::mathfunc::max {*}[lmap sram $column {lindex $sram 2}]]
set column_depth [expr {$offset - $column_gap}]
set least_width  [expr {$row_end + $channel + $column_width}]

# Every SRAM in core coordinates for a core of width x height: instance,
# x, y, width, height, orientation
proc sram_places {width height} {
    global row column
    set places {}
    foreach sram $row {
        lassign $sram inst x w h orientation
        lappend places [list $inst $x [expr {$height - $h}] $w $h $orientation]
    }
    foreach sram $column {
        lassign $sram inst depth w h orientation
        lappend places [list $inst [expr {$width - $w}] [expr {$height - $depth - $h}] $w $h $orientation]
    }
    return $places
}

# Area left for cells: the core less the SRAMs with their halos and less
# any stretch of row narrower than the sliver width
proc free_area {width height} {
    global halo sliver
    set boxes {}
    set levels [list 0.0 $height]
    foreach place [sram_places $width $height] {
        lassign $place inst x y w h
        set box [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y - $halo)}] \
                      [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
        lappend boxes $box
        lappend levels [lindex $box 1] [lindex $box 3]
    }
    set levels [lsort -real -unique $levels]
    set area 0.0
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend spans [list $x0 $x1]
            }
        }
        set free 0.0
        set edge 0.0
        foreach span [concat [lsort -real -index 0 $spans] [list [list $width $width]]] {
            lassign $span x0 x1
            if {$x0 - $edge >= $sliver} {
                set free [expr {$free + $x0 - $edge}]
            }
            set edge [expr {max($edge, $x1)}]
        }
        set area [expr {$area + $free * ($high - $low)}]
    }
    return $area
}

# ============================================================================
# Outline
# ============================================================================

# Standard-cell area after scan insertion: every plain flop counted as its
# scan twin
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area   [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[$master getName] eq $plain_flop} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Outline frozen with the RTL: core 156.492 x 111.780 um (1.4:1), sized
# for 46% starting utilization of the area left for cells at the freeze.
# The starting utilization is reported against it.
set row_h     0.27
set site_w    0.054
set margin    1.08
set width     156.492
set height    111.780

# The bottom margin, at least 1.08 um and a whole number of rows, puts the
# core top on a 2.16 um grid from the die origin, so the SRAM pins of a row
# flush with it fall on M4 tracks (pitch 0.048) while the rows stay on their
# 0.27 um grid.
set bottom    $margin
while {abs(fmod($bottom + $height + 1e-6, 2.16)) > 2e-6} {
    set bottom [expr {$bottom + $row_h}]
}
set core_top  [expr {$bottom + $height}]
set die_w     [expr {$width + 2 * $margin}]
set die_h     [expr {$core_top + $margin}]

if {$width < $least_width} {
    error [format "core width %.3f um is below the %.3f um that the SRAMs and channels need" \
        $width $least_width]
}
set east_channel [expr {$width - $column_width - $row_end}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $bottom [expr {$margin + $width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

set free [free_area $width $height]
set handle [open $build/reports/2_outline.txt w]
puts $handle [format "%-22s %10d"       "cells"               $cell_count]
puts $handle [format "%-22s %10.1f um2" "cell area with scan" $cell_area]
puts $handle [format "%-22s %10.1f um2" "core area"           [expr {$width * $height}]]
puts $handle [format "%-22s %10.1f um2" "core area for cells" $free]
puts $handle [format "%-22s %10.2f %%"  "utilization"         [expr {100.0 * $cell_area / $free}]]
puts $handle [format "%-22s %10.3f um"  "core width"          $width]
puts $handle [format "%-22s %10.3f um"  "core height"         $height]
puts $handle [format "%-22s %10.3f"     "aspect"              [expr {$width / $height}]]
puts $handle [format "%-22s %10.3f um"  "die width"           $die_w]
puts $handle [format "%-22s %10.3f um"  "die height"          $die_h]
puts $handle [format "%-22s %10.3f um"  "side and top margin" $margin]
puts $handle [format "%-22s %10.3f um"  "bottom margin"       $bottom]
puts $handle [format "%-22s %10.3f um"  "reader SRAM row"     $row_end]
puts $handle [format "%-22s %10.3f um"  "east channel"        $east_channel]
close $handle
puts [exec cat $build/reports/2_outline.txt]

# ============================================================================
# SRAM placement
# ============================================================================

set srams [sram_places $width $height]
foreach sram $srams {
    lassign $sram inst x y w h orientation
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$margin + $x}] [expr {$bottom + $y}]] -exact
    $inst setPlacementStatus FIRM
}

# Rows stop 2 um short of each SRAM, and rows narrower than 14 um are
# removed because they get no taps. Taps every 25 um keep each cell well
# inside the kit's 30 um from a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $sliver

# The SRAM pins need about five hold delay cells an input at every corner,
# so the channels in front of them are kept half empty
foreach {left right} [lrange $srams 0 3] {
    lassign $left  inst_l x_l y_l w_l
    lassign $right inst_r x_r y_r
    set x0 [expr {$margin + $x_l + $w_l + $halo}]
    set x1 [expr {$margin + $x_r - $halo}]
    set y0 [expr {$bottom + min($y_l, $y_r)}]
    create_blockage -region [list $x0 $y0 $x1 $core_top] -max_density 50
}
set x0 [expr {$margin + $row_end + $halo}]
set x1 [expr {$margin + $width - $column_width - $halo}]
set y0 [expr {$core_top - $column_depth}]
create_blockage -region [list $x0 $y0 $x1 $core_top] -max_density 50

# ============================================================================
# Pins
# ============================================================================

# Ports whose names match, in bit order, as timing objects so that the bus
# brackets survive the pin placer's own lookup
proc ports {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lmap name [lsort -dictionary $names] {get_ports $name}]
}

proc edge_span {side low high} {
    return [format "%s:%.3f-%.3f" $side $low $high]
}

# Reader 0 enters on the upper half of the west edge below the SRAM row,
# reader 1 on the lower half
set west_top [expr {$core_top - [lindex $row 0 3] - $halo}]
set middle   [expr {($bottom + $west_top) / 2}]
set_io_pin_constraint -group -order -region [edge_span left [expr {$middle + 1}] [expr {$west_top - 1}]] \
    -pin_names [ports {fe0_start fe0_end fe0_sample*}]
set_io_pin_constraint -group -order -region [edge_span left [expr {$bottom + 1}] [expr {$middle - 1}]] \
    -pin_names [ports {fe1_start fe1_end fe1_sample*}]

# Aligned samples leave on the east edge below the memory column, reader 1
# below reader 0
set east_top [expr {$core_top - $column_depth - $halo}]
set_io_pin_constraint -group -order -region [edge_span right [expr {$bottom + 1}] [expr {$east_top - 1}]] \
    -pin_names [concat [ports aln_sample1*] [ports {aln_valid aln_first aln_last aln_tag*}] [ports aln_sample0*]]

# South edge: descriptors west of centre, clock, resets and scan at the
# centre, AHB with its clock and reset east of it
set_io_pin_constraint -group -order -region [edge_span bottom [expr {0.05 * $die_w}] [expr {0.42 * $die_w}]] \
    -pin_names [ports {desc_valid desc_ready desc_data*}]
set_io_pin_constraint -region [edge_span bottom [expr {0.43 * $die_w}] [expr {0.57 * $die_w}]] \
    -pin_names [ports {core_rst_n scan_*}]
set_io_pin_constraint -group -order -region [edge_span bottom [expr {0.60 * $die_w}] [expr {0.97 * $die_w}]] \
    -pin_names [concat [ports {fabric_clk fabric_rst_n}] [ports ahb_*]]

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_w / 2}] 0] \
    -pin_size {0.024 0.096} -force_to_die_boundary
# place_pins does not keep its distance from a pin placed by hand, and put
# scan_en on the M5 track beside core_clk (runs 01 to 15). The 0.34 um gap
# keeps every other pin at least three M5 tracks (0.144 um) from it.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x   [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set keep_out  [format "bottom:%.3f-%.3f" [expr {$clock_x - 0.17}] [expr {$clock_x + 0.17}]]

# Pins stand at least 0.6 um apart, so that each group spreads along its
# edge and the port buffers behind it do not pile up on one spot
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.6 -exclude $keep_out

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails feed the rows, with M5 straps 10.8 um and M6 straps
# 5.4 um apart above them. M7 carries the current between M6 and M8, which
# run the same way. Each M5 strap stacks vias down to every rail of its net,
# which interrupts an M4 track in every row and crowds M3 beside it, so the
# M5 pitch is as wide as the drop allows: at 10.8 um the rows drop at most
# 1 mV more than at 5.4 (runs/12).
# M8 and M9 are the wide straps, and M9 holds the block pins that the SoC
# grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 2.000

# Via arrays above M5 get explicit cut pitches. The default ones stand 34 nm
# apart where the DRC deck wants 45 on V6 and V7, and V8 needs 57.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each SRAM gets its own M5 straps across its M4 rails, placed from its own
# edge so that none runs over its pin edge. They join the M6 straps above.
# M7 straps over each SRAM carry its current from M8 straight down, because
# through the core grid's M7 alone the seed SRAM's supply crossed 10 um of
# M6 and dropped 4.5% (runs/12).
# The core straps end 1.8 um below the SRAMs, not 2, so that the rail on
# the edge of the halo gets its vias. Without them that rail ran 37 um
# under two SRAMs unfed and dropped 3%.
set sram_grid_halo [list $halo 1.8 $halo $halo]
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE \
    -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.000
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.000
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch {0.080 0.080}

pdngen

# ============================================================================
# Scan flops
# ============================================================================

# Each DFFHQNx1 becomes its SDFHx1 twin under the same name, with SE on
# scan_en and SI on a tie cell of its own until the chains are stitched
set tie_master  [[ord::get_db] findMaster [lindex $tie_low 0]]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}.scan"]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable

    set tie_net [odb::dbNet_create $block "scan_tie_$swapped"]
    set tie     [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    [$scan findITerm SI] connect $tie_net

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped"
global_connect

# ============================================================================
# Checks
# ============================================================================

check_macros
check_supplies
check_constraints
save_stage 2_floorplan
