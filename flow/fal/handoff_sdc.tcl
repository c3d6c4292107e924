# ============================================================================
# handoff_sdc.tcl -- integrator constraints of fal by mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(MODE)
set step   $::env(STEP)
set source $root/constraints/$design.$mode.sdc
set output $build/handoff/$design.$mode.sdc
set record_dir $build/reports/handoff
file mkdir $record_dir [file dirname $output]

if {$mode ni {func shift} || $step ni {measure write check}} {
    error "handoff_sdc: MODE must be func or shift and STEP measure, write or check, not '$mode' and '$step'"
}

proc record_file {corner} {
    global record_dir mode
    return $record_dir/$mode.$corner.txt
}

proc read_record {corner} {
    set file [record_file $corner]
    if {![file exists $file]} {
        error "handoff_sdc: $file is missing; run STEP=measure CORNER=$corner first"
    }
    set handle [open $file]
    set record [read $handle]
    close $handle
    return $record
}

proc read_corner {corner} {
    global corners vt_flavours macro_libs
    foreach {name tag voltage temperature} $corners {
        if {$name ne $corner} continue
        foreach vt $vt_flavours {
            foreach file [liberty_files $tag $vt] {
                read_liberty -corner $corner $file
            }
        }
        foreach file $macro_libs {
            read_liberty -corner $corner $file
        }
        return
    }
    error "handoff_sdc: no corner '$corner'"
}

# Worst slack of the paths that the options select, in ps
proc worst_slack_of {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "handoff_sdc: no constrained path for $side [join $args]"
    }
    return $worst
}

# The summary lines of check_setup
proc setup_warnings {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -loops -generated_clocks
    set log [sta::redirect_string_end]
    return [lsearch -all -inline -regexp [split $log \n] {^(Warning|Error)}]
}

# Shift holds scan_en at 1 on the SE pins of the scan flops and on the
# logic inputs that it reaches, and leaves it free at the clock gates, as
# the shift timing models do. With SE at 1 the kit's clock gate passes no
# rising edge in OpenSTA, while sign-off passes the clock through the open
# gates. The gates' checks of SE are disabled, as a constant enable has
# none. A register or SRAM pin on scan_en other than these stops the run.
proc hold_scan_enable {} {
    global scan_flop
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
                error "handoff_sdc: scan_en reaches [get_full_name $pin] ($master)"
            }
        }
    }
    if {![llength $flop_enables] || ![llength $gates]} {
        error "handoff_sdc: scan_en reaches [llength $flop_enables] scan flops and [llength $gates] clock gates"
    }
    set_case_analysis 1 [concat $flop_enables $logic_enables]
    set_disable_timing -from CLK -to SE $gates
    puts "handoff_sdc: scan_en held at 1 on [llength $flop_enables] scan flops and [llength $logic_enables] logic inputs, free on [llength $gates] clock gates"
}

proc slacks {side args} {
    return [list \
        all     [worst_slack_of $side {*}$args] \
        inputs  [worst_slack_of $side {*}$args -from [all_inputs -no_clocks]] \
        outputs [worst_slack_of $side {*}$args -to [all_outputs]]]
}

# ============================================================================
# Measure
# ============================================================================

# The block's own SDC is read in a session of one corner, as sign-off reads
# it, because the register nearest the mean clock arrival differs between a
# one-corner and a two-corner session. The session records that register's
# arrival and the worst slacks, for the written SDC to be held against.
if {$step eq "measure"} {
    suppress_message STA 1212
    source $root/flow/lib/checks.tcl

    set corner $::env(CORNER)
    define_corners $corner
    read_corner $corner
    read_db $build/6_final.odb
    read_spef -corner $corner $build/6_final.spef

    # The block's shift SDC leaves scan_en free, and the enable is held on
    # the scan flops before it is read, as in the shift models. at_mean_arrival
    # picks its register while the SDC is read, and a case analysis on the
    # port would leave the registers behind the gates without a clock, so
    # the reference would be chosen among the others.
    if {$mode eq "shift"} {
        set handle [open $source]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*set_case_analysis\s.*\[get_ports scan_en\]} $text line]} {
            error "handoff_sdc: $source holds the scan_en port: $line"
        }
        hold_scan_enable
    }

    set ::clock_tree_built 1
    read_checked_sdc $source

    # A register without a clock would be left out of the mean arrival
    set warnings [setup_warnings]
    if {[llength $warnings]} {
        error "handoff_sdc: check_setup with $source at $corner:\n[join $warnings \n]"
    }

    # Reference registers as the timer holds them
    set effective $record_dir/$mode.$corner.effective.sdc
    write_sdc -no_timestamp $effective
    set handle [open $effective]
    set lines [split [read $handle] \n]
    close $handle
    set references {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} continue
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]
                || [regexp {\-clock_fall} $line]} {
            error "handoff_sdc: unexpected port delay in $effective: $line"
        }
        dict set references $clock $pin 1
    }

    set record [dict create mode $mode corner $corner]
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "handoff_sdc: $clock has port delays against [dict size $pins] registers: [dict keys $pins]"
        }
        set pin  [lindex [dict keys $pins] 0]
        set late  [get_property [get_pins $pin] arrival_max_rise]
        set early [get_property [get_pins $pin] arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "handoff_sdc: $pin has no clock arrival ($late, $early)"
        }
        dict set record reference $clock [dict create pin $pin late $late early $early]
    }
    if {![dict exists $record reference]} {
        error "handoff_sdc: $source sets no port delay against a register"
    }

    dict set record slack max [slacks max]
    dict set record slack min [slacks min]

    set handle [open [record_file $corner] w]
    puts $handle $record
    close $handle
    puts "handoff_sdc: $mode at $corner: $record"
    exit
}

# ============================================================================
# Write
# ============================================================================

# The block's SDC is evaluated command by command in an interpreter of its
# own, in which every SDC command writes itself out with its arguments as
# plain words and numbers, and each query writes itself out as it was
# called. A port delay against the mean arrival takes the reference
# register's late arrival at the setup corner into its -max value and the
# early arrival at the hold corner into its -min value. A command that the
# interpreter does not know stops the run.
if {$step eq "write"} {
    set max_record [read_record $setup_corner]
    set min_record [read_record $hold_corner]
    set arrival_script /opt/signoff/sdc.tcl

    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
    set commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition
        set_load set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
        set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    }

    proc sdc_word {word} {
        if {[string match {\[*\]} $word]} {
            return $word
        }
        return [list $word]
    }

    proc write_command {args} {
        global emitted
        lappend emitted [join [lmap word $args {sdc_word $word}]]
    }

    proc write_query {args} {
        return "\[[join [lmap word $args {sdc_word $word}]]\]"
    }

    proc mean_arrival {clock} {
        return [list -clock $clock -mean_arrival]
    }

    proc refuse {command args} {
        error "handoff_sdc: $command in the block's SDC has no plain equivalent"
    }

    proc skip_arrival_script {file} {
        global arrival_script
        if {$file ne $arrival_script} {
            error "handoff_sdc: the block's SDC sources $file"
        }
    }

    proc arrival {clock side} {
        global max_record min_record setup_corner hold_corner
        set record [expr {$side eq "max" ? $max_record : $min_record}]
        set corner [expr {$side eq "max" ? $setup_corner : $hold_corner}]
        set edge   [expr {$side eq "max" ? "late" : "early"}]
        if {![dict exists $record reference $clock $edge]} {
            error "handoff_sdc: no $edge arrival of $clock at $corner in [record_file $corner]"
        }
        return [dict get $record reference $clock $edge]
    }

    # Input delays add the reference arrival and output delays take it off,
    # as the timer does with a reference pin
    proc port_delay {command args} {
        set words [list $command]
        set clock ""
        set side  ""
        set mean  0
        set value ""
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -clock {
                    set clock [lindex $args [incr i]]
                    lappend words -clock $clock
                }
                -mean_arrival {
                    set mean 1
                }
                -max - -min {
                    set side [string range $word 1 end]
                    lappend words $word
                }
                -reference_pin - -clock_fall {
                    error "handoff_sdc: $command with $word has no plain equivalent: [join $args]"
                }
                default {
                    if {$value eq "" && [string is double -strict $word]} {
                        set value $word
                        lappend words @value
                    } else {
                        lappend words $word
                    }
                }
            }
        }
        if {$value eq ""} {
            error "handoff_sdc: $command without a delay: [join $args]"
        }
        if {$mean} {
            if {$side eq ""} {
                error "handoff_sdc: $command against the mean arrival needs -max or -min: [join $args]"
            }
            set shift [arrival $clock $side]
            set value [format %.4f [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]]
        }
        write_command {*}[lreplace $words [lsearch -exact $words @value] [lsearch -exact $words @value] $value]
    }

    set reader [interp create]
    foreach query $queries {
        $reader alias $query write_query $query
    }
    foreach command $commands {
        $reader alias $command write_command $command
    }
    foreach command {set_input_delay set_output_delay} {
        $reader alias $command port_delay $command
    }
    $reader alias at_mean_arrival mean_arrival
    $reader alias mean_clock_arrival refuse mean_clock_arrival
    $reader alias source skip_arrival_script
    $reader alias unknown refuse
    $reader eval {set ::clock_tree_built 1}

    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle

    # Comments above a command that writes nothing move down to the next
    # one that does. Those above the first command are the source's banner.
    set body    {}
    set pending {}
    set command ""
    set first   1
    foreach line $lines {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend pending $line
            continue
        }
        append command $line \n
        if {![info complete $command]} continue
        if {$first} {
            set pending {}
            set first 0
        }
        set emitted {}
        $reader eval $command
        if {[llength $emitted]} {
            lappend body {*}$pending {*}$emitted
            set pending {}
        }
        set command ""
    }
    if {$command ne ""} {
        error "handoff_sdc: $source ends inside a command"
    }
    interp delete $reader

    # Blank lines run together, and a comment that moved down keeps to its
    # command
    set text {}
    set previous ""
    foreach line $body next [lrange $body 1 end] {
        set empty [expr {[string trim $line] eq ""}]
        if {$empty && ([string trim $previous] eq ""
                || ([regexp {^\s*#} $previous] && ![regexp {^# =+$} $previous] && ![regexp {^\s*(#.*)?$} $next]))} {
            continue
        }
        lappend text $line
        set previous $line
    }

    # The block's own shift SDC leaves scan_en free. The integrator's file
    # holds it at 1 on the port, ahead of the Boundary section, because the
    # top times the block through its shift models, which hold every clock
    # gate open, and the constant states the mode to the SoC's own logic.
    if {$mode eq "shift"} {
        set boundary [lsearch -exact $text "# Boundary"]
        if {$boundary < 1 || ![regexp {^# =+$} [lindex $text [expr {$boundary - 1}]]]} {
            error "handoff_sdc: no Boundary section in $source for the scan_en case analysis"
        }
        set rule [lindex $text [expr {$boundary - 1}]]
        set text [linsert $text [expr {$boundary - 1}] $rule "# Mode" $rule "" \
            "# The block's own shift SDC leaves scan_en free, which times it into every" \
            "# SE pin. At the top the block is timed through its shift models, which" \
            "# hold every clock gate open, so the enable is held at 1 on the port to" \
            "# state the mode to the SoC's own logic." \
            "set_case_analysis 1 \[get_ports scan_en\]" ""]
    }

    # Reference registers
    set table {}
    foreach {record corner edge} [list $max_record $setup_corner late $min_record $hold_corner early] {
        foreach clock [lsort [dict keys [dict get $record reference]]] {
            set reference [dict get $record reference $clock]
            lappend table [format "#   %-11s %-7s %-6s %10.4f  %s" $clock $corner $edge \
                [dict get $reference $edge] [dict get $reference pin]]
        }
    }

    set handle [open $output w]
    puts $handle "# Generated by flow/fal/handoff_sdc.tcl from constraints/$design.$mode.sdc and the clock arrivals of $design's final layout (6_final.odb, 6_final.spef)"
    puts $handle "# ============================================================================"
    set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
    puts $handle "# $design.$mode.sdc -- $title constraints of $design for chip integration"
    puts $handle "# ============================================================================"
    puts $handle ""
    puts $handle "# Times are in ps. Port delays count from the clock edge at the block's"
    puts $handle "# clock port. Each one holds the arrival of the clock at the register that"
    puts $handle "# the block's own SDC takes as reference, the late arrival at [string toupper $setup_corner] in every"
    puts $handle "# -max delay and the early arrival at [string toupper $hold_corner] in every -min delay:"
    puts $handle "#   clock       corner  edge      arrival  register"
    puts $handle [join $table \n]
    puts $handle "# The file times setup at [string toupper $setup_corner] and hold at [string toupper $hold_corner] as the block's own SDC does. Setup at"
    puts $handle "# [string toupper $hold_corner] or hold at [string toupper $setup_corner] is off by the difference between the two corners' arrivals."
    if {$mode eq "shift"} {
        puts $handle "# The arrivals are those with every clock gate open, as in the shift timing"
        puts $handle "# models. Read against $design's netlist in OpenSTA rather than its models,"
        puts $handle "# the case analysis on scan_en stops the clock at the kit's clock gates, so"
        puts $handle "# scan_en must be held at 1 on the scan flops' SE pins and its logic inputs"
        puts $handle "# only, and left free at the clock gates."
    }
    puts $handle ""
    puts $handle [join $text \n]
    close $handle
    puts "handoff_sdc: wrote $output"
}

# ============================================================================
# Check
# ============================================================================

# The written SDC is read in plain OpenSTA with the kit's Liberty, the final
# netlist and its parasitics, both corners in one session. It must read
# without a message, leave check_setup clean, and give the worst setup
# slacks at the setup corner and the worst hold slacks at the hold corner
# that the block's own SDC gave, overall, from the inputs and to the
# outputs, within 0.05 ps. With STEP=check, SDC names a file to check in
# place of the written one.
if {$step in {write check}} {
    set checked [expr {[info exists ::env(SDC)] ? [file normalize $::env(SDC)] : $output}]
    set max_record [read_record $setup_corner]
    set min_record [read_record $hold_corner]
    suppress_msg 1212

    set handle [open $checked]
    set text [read $handle]
    close $handle
    if {[regexp -line {^[ \t]*source[ \t].*$} $text line]} {
        error "handoff_sdc: $checked sources a file: $line"
    }

    define_corners $setup_corner $hold_corner
    read_corner $setup_corner
    read_corner $hold_corner
    read_verilog $build/6_final.v
    link_design $design
    read_spef -corner $setup_corner $build/6_final.spef
    read_spef -corner $hold_corner $build/6_final.spef

    sta::redirect_string_begin
    set failed [catch {read_sdc $checked} message]
    set log [sta::redirect_string_end]
    if {$failed || [regexp {Warning|Error} $log]} {
        error "handoff_sdc: $checked does not read cleanly:\n$log$message"
    }

    # The written shift SDC keeps scan_en at 1 on the port, which is right
    # at the top, where the block's models hold the gates open. Against the
    # netlist the enable moves to the scan flops, as in the measure.
    if {$mode eq "shift"} {
        if {![regexp -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text]} {
            error "handoff_sdc: $checked does not hold scan_en at 1"
        }
        unset_case_analysis [get_ports scan_en]
        hold_scan_enable
    }

    set warnings [setup_warnings]
    if {[llength $warnings]} {
        error "handoff_sdc: check_setup with $checked:\n[join $warnings \n]"
    }

    set faults 0
    puts [format "%-6s %-6s %-8s %12s %12s %10s" corner check paths "own SDC" written difference]
    foreach {record corner side check} [list $max_record $setup_corner max setup $min_record $hold_corner min hold] {
        set found [slacks $side -scenes $corner]
        foreach paths {all inputs outputs} {
            set own     [dict get $record slack $side $paths]
            set written [dict get $found $paths]
            set difference [expr {$written - $own}]
            set verdict ""
            if {abs($difference) > 0.05} {
                set verdict "  differs"
                incr faults
            }
            puts [format "%-6s %-6s %-8s %12.4f %12.4f %10.4f%s" $corner $check $paths $own $written $difference $verdict]
        }
    }
    if {$faults} {
        error "handoff_sdc: $faults worst slacks with $checked differ from the block's own SDC"
    }
    puts "handoff_sdc: $checked reads cleanly and gives the block's worst slacks"
}
