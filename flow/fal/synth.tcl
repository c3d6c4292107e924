# ============================================================================
# synth.tcl -- Yosys synthesis of fal
# ============================================================================

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/1_synth.v"}]
set reports [file join [file dirname $netlist] reports]
file mkdir $reports $build/lib

# ============================================================================
# Libraries
# ============================================================================

# ABC reads no compressed Liberty, so the SS LVT views are unpacked once
set map_libs {}
foreach file [liberty_files SS $vt_default] {
    set plain $build/lib/[file rootname [file tail $file]]
    if {[file extension $file] eq ".gz"} {
        if {![file exists $plain] || [file mtime $plain] < [file mtime $file]} {
            exec gunzip -c $file > $plain
        }
        set file $plain
    }
    lappend map_libs $file
}
set seq_lib [lsearch -inline $map_libs *SEQ*]

# Cells and SRAMs are black boxes to the reader and to flattening
foreach file [concat $map_libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Elaboration
# ============================================================================

set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : [lsort [glob $root/rtl/*.sv]]}]
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
if {[info exists ::env(DEPTH)] && $::env(DEPTH) ne ""} {
    lappend slang_args -G DEPTH=$::env(DEPTH)
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# The window arrays become word registers before synth. Its memory pass
# would join their constant-address reads into 256-bit words and name each
# flop after such a word (entry[1][0] holding entry 32), so the RTL
# comparison pairs the flops with the wrong entries.
yosys proc fal_window*
yosys memory_collect fal_window*
yosys memory_map fal_window*

# ============================================================================
# Generic synthesis
# ============================================================================

# Each unit stays a module until its logic is mapped, because ABC maps the
# adders of a flat design into ripple chains (about 200 ps worse on the loop
# paths). The stock adder cells (FAx1, HAxp5) are left out as well.
synth -top $design -noabc
opt_clean -purge

# ============================================================================
# Clock gates
# ============================================================================

# Each register group with a common enable gets one ICG. SE is tied low in
# the units and moved to scan_en once the design is flat.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE

# ============================================================================
# Flip-flops
# ============================================================================

# Registers take the name of the wire they drive in their unit, which the
# flat netlist prefixes with the instance path
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# ============================================================================
# Logic mapping
# ============================================================================

# ABC sizes against a BUFx2 driver and a load of four buffer inputs
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

# Structural choices and delay mapping in five rounds, then buffering and
# sizing toward the core period
set abc_script $build/abc.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
    puts $handle "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $handle "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D {D}\ndnsize -c -D {D}"
close $handle

set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 941}]
setundef -zero
set map_args [concat {*}[lmap file $map_libs {list -liberty $file}]]
abc -D $period -script $abc_script -constr $constraints {*}$map_args {*}$dont_use_args
opt_clean -purge

set stat_args [concat {*}[lmap file [concat $map_libs $macro_libs] {list -liberty $file}]]
tee -q -o $reports/synth_units.txt stat {*}$stat_args

# ============================================================================
# Flat netlist
# ============================================================================

flatten
opt_clean -purge

# Every clock gate passes the clock while the chains shift
autoname t:$clock_gate
yosys cd $design
foreach cell [tee -q -s result.string select -list t:$clock_gate] {
    connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
# Internal buses are split into bits; the ports keep their vectors, so the
# netlist binds to the same benches and harnesses as the RTL
splitnets
opt_clean -purge
check -assert -mapped

tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
