# ============================================================================
# shift_port_case.tcl -- shift references with scan_en held on the port
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
suppress_message STA 1212

set corner $::env(CORNER)
set tag ""
foreach {name corner_tag voltage temperature} $corners {
    if {$name eq $corner} {
        set tag $corner_tag
    }
}
if {$tag eq "" || $corner ni [list $setup_corner $hold_corner]} {
    error "shift_port_case: CORNER must be $setup_corner or $hold_corner, not '$corner'"
}

set report_dir $build/reports/handoff
set report     $report_dir/shift_port_case_$corner.txt
set record     $report_dir/shift.$corner.txt
foreach file [list $build/6_final.odb $build/6_final.spef $record] {
    if {![file exists $file]} {
        error "shift_port_case: $file is missing"
    }
}
file delete $report

# ============================================================================
# Session
# ============================================================================

# Worst slack of the paths that the options select, in ps
proc worst_slack_of {args} {
    set worst ""
    foreach end [find_timing_paths -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "shift_port_case: no constrained path for [join $args]"
    }
    return $worst
}

proc hold_slacks {} {
    return [dict create \
        all     [worst_slack_of -path_delay min] \
        inputs  [worst_slack_of -path_delay min -from [all_inputs -no_clocks]] \
        outputs [worst_slack_of -path_delay min -to [all_outputs]]]
}

# Endpoints without a check, from the summary line of check_setup
proc unconstrained_endpoints {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set log [sta::redirect_string_end]
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> count]} {
        return $count
    }
    if {[string trim $log] ne ""} {
        error "shift_port_case: unexpected check_setup output:\n$log"
    }
    return 0
}

define_corners $corner
foreach vt $vt_flavours {
    foreach file [liberty_files $tag $vt] {
        read_liberty -corner $corner $file
    }
}
foreach file $macro_libs {
    read_liberty -corner $corner $file
}
read_db $build/6_final.odb
read_spef -corner $corner $build/6_final.spef

# ============================================================================
# Port case
# ============================================================================

# The block's own shift SDC with scan_en held at 1 on the port, as the
# integrator's shift SDC holds it. The block's SDC leaves the port free, so
# the case is set before it is read, and at_mean_arrival chooses its
# registers while the gates stop the clock.
set ::clock_tree_built 1
set_case_analysis 1 [get_ports scan_en]
read_sdc $root/constraints/$design.shift.sdc
set stopped [unconstrained_endpoints]
if {!$stopped} {
    error "shift_port_case: check_setup shows no unconstrained endpoint with scan_en held on the port"
}

set effective $report_dir/shift_port_case_$corner.effective.sdc
write_sdc -no_timestamp $effective
set handle [open $effective]
set lines [split [read $handle] \n]
close $handle
file delete $effective

set references {}
foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        error "shift_port_case: unexpected port delay: $line"
    }
    dict set references $clock $pin 1
}
set port_case {}
foreach clock {core_clk fabric_clk} {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
        error "shift_port_case: $clock has no single reference register"
    }
    set pin [lindex [dict keys [dict get $references $clock]] 0]
    dict set port_case $clock [dict create pin $pin \
        late [get_property [get_pins $pin] arrival_max_rise] early [get_property [get_pins $pin] arrival_min_rise]]
}
set stopped_slacks [hold_slacks]

# ============================================================================
# Gates open
# ============================================================================

# The enable moves to the scan flops' SE pins and to the logic inputs that
# it reaches (the load enable of the advance and aln_valid flops), and
# leaves the gates free, as in flow/fal/handoff_sdc.tcl. The port delays
# keep the registers chosen above, as a file written from this reading
# would.
unset_case_analysis [get_ports scan_en]
set flop_enables {}
set logic_enables {}
set gates {}
set nets [get_nets scan_en]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name   [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|HB)} $master] && $name eq "A"} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {$master eq $scan_flop && $name eq "SE"} {
            lappend flop_enables $pin
        } elseif {[string match ICG* $master] && $name eq "SE"} {
            lappend gates $cell
        } elseif {![regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master]} {
            lappend logic_enables $pin
        } else {
            error "shift_port_case: scan_en reaches [get_full_name $pin] ($master)"
        }
    }
}
if {![llength $flop_enables] || ![llength $gates]} {
    error "shift_port_case: scan_en reaches [llength $flop_enables] scan flops and [llength $gates] clock gates"
}
set_case_analysis 1 [concat $flop_enables $logic_enables]
set_disable_timing -from CLK -to SE $gates

set open [unconstrained_endpoints]
if {$open} {
    error "shift_port_case: $open endpoints stay unconstrained with the gates open"
}
dict for {clock reference} $port_case {
    set early [get_property [get_pins [dict get $reference pin]] arrival_min_rise]
    if {abs($early - [dict get $reference early]) > 0.001} {
        error "shift_port_case: the arrival at [dict get $reference pin] moves from [dict get $reference early] to $early with the gates open"
    }
}
set port_slacks [hold_slacks]

# The reading of flow/fal/handoff_sdc.tcl, gates open from the start
set handle [open $record]
set open_reading [read $handle]
close $handle
if {[dict get $open_reading mode] ne "shift" || [dict get $open_reading corner] ne $corner} {
    error "shift_port_case: $record is not a shift record at $corner"
}

# ============================================================================
# Table
# ============================================================================

proc register {pin} {
    return [regsub {/CLK$} $pin ""]
}

set upper [string toupper $corner]
set lines [list "# Written by flow/fal/shift_port_case.tcl from [file normalize $build] at $upper, scan shift mode, in ps"]
lappend lines "# scan_en at 1 on the SE pins: flow/fal/handoff_sdc.tcl (reports/handoff/shift.$corner.txt)"
lappend lines ""
lappend lines [format "%-20s %-11s %-36s %10s %10s" "scan_en at 1 on" Clock "Reference register" Early Late]
foreach {reading references} [list "the port" $port_case "the SE pins" [dict get $open_reading reference]] {
    foreach clock {core_clk fabric_clk} {
        set reference [dict get $references $clock]
        lappend lines [format "%-20s %-11s %-36s %10.2f %10.2f" $reading $clock [register [dict get $reference pin]] \
            [dict get $reference early] [dict get $reference late]]
    }
}
lappend lines ""
lappend lines [format "%-44s %14s %10s %10s %10s" Reading Unconstrained Hold Hold, Hold,]
lappend lines [format "%-44s %14s %10s %10s %10s" "" endpoints "" inputs outputs]
foreach {reading count slacks} [list \
        "scan_en on the port, gates stopped" $stopped $stopped_slacks \
        "references of the port, gates open" $open    $port_slacks \
        "scan_en on the SE pins, gates open" $open    [dict get $open_reading slack min]] {
    lappend lines [format "%-44s %14d %+10.2f %+10.2f %+10.2f" $reading $count \
        [dict get $slacks all] [dict get $slacks inputs] [dict get $slacks outputs]]
}
lappend lines ""
foreach clock {core_clk fabric_clk} {
    set shift [expr {[dict get $port_case $clock early] - [dict get $open_reading reference $clock early]}]
    lappend lines [format "%s -min port delays move by %+.2f" $clock $shift]
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
