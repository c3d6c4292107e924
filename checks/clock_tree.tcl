# ============================================================================
# clock_tree.tcl -- clock arrivals of one corner for measure.py
# ============================================================================

source [file join [file dirname [info script]] .. flow fal setup.tcl]
source $root/flow/fal/clock_report.tcl
suppress_message STA 1212

set corner   $::env(MEASURE_CORNER)
set database $::env(MEASURE_ODB)
set spef     [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]

# ============================================================================
# Libraries of one corner
# ============================================================================

# Each corner is timed in an openroad run of its own, because with several
# corners loaded the latency of one corner can take arrivals of another
set tag ""
foreach {name corner_tag voltage temperature} $corners {
    if {$name eq $corner} {
        set tag $corner_tag
    }
}
if {$tag eq ""} {
    error "unknown corner $corner"
}
define_corners $corner
foreach vt $vt_flavours {
    foreach file [liberty_files $tag $vt] {
        read_liberty $file
    }
}
foreach file $macro_libs {
    read_liberty $file
}
read_db $database

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The constraints are read before any parasitics, because OpenSTA stopped
# in delaysInvalidFromFanin when they came after estimate_parasitics
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/fal.func.sdc

if {$spef ne ""} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ============================================================================
# Register clock pins
# ============================================================================

set handle [open $::env(MEASURE_DATA) w]
puts $handle "corner $corner"

# Flops and SRAMs by instance, with their clock pins
set flops {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[get_name [$inst liberty_cell]] in $macro_masters} {
        dict set srams $name [get_full_name $pin]
    } else {
        dict set flops $name [get_full_name $pin]
    }
}
dict for {name pin} $flops {
    puts $handle "flop $pin"
}
dict for {name pin} $srams {
    puts $handle "sram_pin $pin"
}

# Arrival midway between early and late, as sign-off takes it
foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] measured pins means
    dict for {pin times} $pins {
        puts $handle [format "register %s %s %.3f" $clock [get_full_name $pin] \
            [expr {[dict get $times $corner] * 1e12}]]
    }
    dict for {name pin} $srams {
        set latency [pin_latency $pin $clock]
        if {[dict exists $latency $corner]} {
            puts $handle [format "sram %s %s %.3f" $clock $pin [dict get $latency $corner]]
        }
    }
}

# ============================================================================
# Parasitic coverage
# ============================================================================

# Drivers that the SPEF leaves out. Those on the clock network spoil the
# arrivals above. The tree builder's dummy loads drive no net and are skipped.
if {$spef ne ""} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set listing [utl::teeStringEnd]
    set count 0
    foreach line [split $listing \n] {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} continue
        incr count
        if {[llength [get_property $pin clocks]]} {
            puts $handle "unannotated_clock [get_full_name $pin]"
        }
    }
    puts $handle "unannotated $count"
}

# ============================================================================
# Port registers
# ============================================================================

# Registers whose D pin a data input reaches, and registers that drive an
# output. The scan enable is left out because case analysis holds it in
# func mode, and scan inputs reach only SI pins.
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in {core_clk fabric_clk scan_en}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $flops $name] && [get_name [$pin port]] eq "D"} {
            puts $handle "port_register [dict get $flops $name] $port_name"
        }
    }
}
foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $flops $name]} {
            puts $handle "port_register [dict get $flops $name] $port_name"
        }
    }
}

puts $handle "complete"
close $handle
