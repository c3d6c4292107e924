# ============================================================================
# model_arcs.tcl -- timing model arcs against the flat block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
suppress_msg 1212

set corner $::env(CORNER)
if {$corner ni [list $setup_corner $hold_corner]} {
    error "model_arcs: CORNER must be $setup_corner or $hold_corner, not '$corner'"
}
foreach {name corner_tag voltage temperature} $corners {
    if {$name eq $corner} {
        set tag $corner_tag
    }
}

set model_lib $build/handoff/${design}_$corner.lib
set model_sdc $build/handoff/${design}_model_$corner.sdc
foreach file [list $model_lib $model_sdc $build/6_final.v $build/6_final.spef] {
    if {![file exists $file]} {
        error "model_arcs: $file is missing"
    }
}
set report_dir $build/reports/handoff
set report     $report_dir/model_arcs_$corner.txt
file mkdir $report_dir
file delete $report

# Name, port, clock and kind of each arc, rising data throughout. The
# outputs take the arrival that their model keeps at this corner.
set output_kind [expr {$corner eq $setup_corner ? "latest" : "earliest"}]
set arcs [list \
    [list "fe0_sample\[0\] setup"                "fe0_sample\[0\]"  core_clk   setup] \
    [list "fe0_sample\[0\] hold"                 "fe0_sample\[0\]"  core_clk   hold] \
    [list "aln_sample0\[0\], $output_kind"       "aln_sample0\[0\]" core_clk   $output_kind] \
    [list "ahb_hresp, $output_kind"              ahb_hresp         fabric_clk $output_kind]]

# ============================================================================
# Figures
# ============================================================================

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Figure of one arc in ps, formed as write_timing_model forms it. A check
# takes the data delay from the port, the capturing clock's latency from
# the clock port and the register's own margin, and the worst register of
# the port gives the figure. An output takes the arrival after the rising
# edge, on which every register of the block launches.
proc arc_figure {what port kind} {
    set options [dict get {
        setup    {-rise_from -path_delay max}
        hold     {-rise_from -path_delay min}
        latest   {-rise_to -path_delay max}
        earliest {-rise_to -path_delay min}
    } $kind]
    lassign $options direction delay_option side
    set ends [find_timing_paths $direction [get_ports $port] $delay_option $side \
        -group_path_count 1000 -endpoint_path_count 1]

    set figure ""
    foreach end $ends {
        if {$kind in {setup hold}} {
            if {![$end is_check]} continue
            set start [lindex [get_property $end points] 0]
            if {[get_full_name [get_property $start pin]] ne $port || abs([get_property $start arrival]) > 1e-6} {
                error "model_arcs: $what: the path does not start at $port with 0 ps"
            }
            set data    [ps [$end data_arrival_time]]
            set latency [ps [$end target_clk_delay]]
            set margin  [ps [$end margin]]
            set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        } else {
            if {![$end is_output_delay]} continue
            set clock [get_property $end startpoint_clock]
            set value [expr {[ps [$end data_arrival_time]] - [ps [lindex [$clock waveform] 0]]}]
        }
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "model_arcs: $what: no usable figure ($value)"
        }
        set worse [expr {$kind eq "earliest" ? $figure eq "" || $value < $figure : $figure eq "" || $value > $figure}]
        if {$worse} {
            set figure $value
        }
    }
    if {$figure eq ""} {
        error "model_arcs: $what: no timed path"
    }
    return $figure
}

proc arc_figures {column} {
    global arcs figures
    foreach arc $arcs {
        lassign $arc what port clock kind
        dict set figures $what $column [arc_figure $what $port $kind]
    }
}

# ============================================================================
# Flat block
# ============================================================================

define_corners $corner
foreach vt $vt_flavours {
    foreach file [liberty_files $tag $vt] {
        read_liberty -corner $corner $file
    }
}
foreach file $macro_libs {
    read_liberty -corner $corner $file
}
read_liberty -corner $corner $model_lib
set model_cell [get_lib_cells ${design}_$corner/$design]

read_verilog $build/6_final.v
link_design $design
read_spef -corner $corner $build/6_final.spef

# The SDC that the model was timed from, without the port driver and load
set ::clock_tree_built 1
read_sdc $model_sdc
set periods [lmap clock {core_clk fabric_clk} {list $clock [get_property [get_clocks $clock] period]}]

foreach arc $arcs {
    lassign $arc what port clock kind
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}

set figures {}
arc_figures derated
unset_timing_derate
arc_figures underated

# ============================================================================
# Model
# ============================================================================

# A top with one instance of the model, each port of the table on a port of
# its own
set buses {}
foreach arc $arcs {
    lassign $arc what port
    regexp {^([^\[]+)} $port -> bus
    dict set buses $bus {}
}
set declarations {}
set connections {}
foreach bus [concat {core_clk fabric_clk} [dict keys $buses]] {
    set pin [lindex [get_lib_pins -of_objects $model_cell -filter "name == $bus"] 0]
    if {$pin eq ""} {
        error "model_arcs: $model_lib has no pin $bus"
    }
    set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    set bits {}
    foreach bit [get_lib_pins -of_objects $model_cell] {
        set name [get_property $bit name]
        if {[string first "$bus\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
            lappend bits $index
        }
    }
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$bus;"
    lappend connections ".$bus\($bus\)"
}
set top_file $report_dir/model_arcs_${corner}_top.v
set handle [open $top_file w]
puts $handle "// Generated by flow/fal/model_arcs.tcl"
puts $handle "module ${design}_model_top ([join [concat {core_clk fabric_clk} [dict keys $buses]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top_file
link_design ${design}_model_top
set instance [get_cells u_model]
if {[get_property $instance is_hierarchical] || [get_full_name [get_property $instance liberty_cell]] ne "${design}_$corner/$design"} {
    error "model_arcs: u_model is not bound to the model in $model_lib"
}

# The clocks must be propagated. The model holds the block's tree as clock
# tree path arcs, and with ideal clocks the timer takes that latency out of
# every clock-to-output arc.
foreach {clock period} [concat {*}$periods] {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach arc $arcs {
    lassign $arc what port clock kind
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
arc_figures model

# ============================================================================
# Table
# ============================================================================

# Check arcs keep the Liberty sign, so setup -309.0 lets the data arrive up to 309 ps after the clock edge at the port.
set lines [list "# Written by flow/fal/model_arcs.tcl from [file normalize $build] at [string toupper $corner], in ps, rising data"]
lappend lines [format "%-30s %-6s %10s %10s %10s" Arc Corner "Block," "Block," Model]
lappend lines [format "%-30s %-6s %10s %10s %10s" "" "" underated derated ""]
foreach arc $arcs {
    set what [lindex $arc 0]
    lappend lines [format "%-30s %-6s %10.1f %10.1f %10.1f" $what [string toupper $corner] \
        [dict get $figures $what underated] [dict get $figures $what derated] [dict get $figures $what model]]
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
