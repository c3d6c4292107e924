# ============================================================================
# eco_finish.tcl -- fill, layout stream and parasitics of the fal ECO
# ============================================================================

# The steps of finish.tcl on ECO_BUILD/5_eco.odb, with the outputs in
# ECO_BUILD

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/load.tcl
source $root/flow/lib/checks.tcl
source $root/flow/lib/report.tcl
suppress_message STA 1212

set ::clock_tree_built 1
load_stage $::env(ECO_BUILD)/5_eco.odb
set build $::env(ECO_BUILD)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each threshold flavour fills beside its own cells.
set fillers [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
check_placement -verbose
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v -remove_cells [concat $fillers $tap_cell]

# ============================================================================
# GDS
# ============================================================================

# KLayout resolves the LEF paths of its technology file from the DEF's
# folder, so a run-time copy of the platform's file names them absolutely
set technology [exec cat $platform_dir/KLayout/asap7.lyt]
set lefs [join [lmap file [concat $tech_lef $cell_lefs $macro_lefs] {string cat <lef-files> $file </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# Cells stay instances of the kit's cell layouts. The SRAMs have no layout
# and stay empty cells.
set cell_gds [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/6_final.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ============================================================================
# Reports
# ============================================================================

# M8 and M9 have no resistance in the platform, which stops extraction and
# drop analysis: they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $build/6_final.spef
}

report_stage 6_final

# Routed wire length, summed over the layers of the router's report, since
# dbWire's length reaches Tcl as a pointer
utl::teeStringBegin
report_wire_length -net * -detailed_route -summary
set length 0.0
foreach {- layer_length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} [utl::teeStringEnd]] {
    set length [expr {$length + $layer_length}]
}

# The ECO stage always leaves its markers here (an empty file for none),
# so a missing file stops the stage rather than read as zero
if {![file exists $build/reports/5_eco_drc.rpt]} {
    error "eco_finish: $build/reports/5_eco_drc.rpt is missing"
}
set drc [llength [regexp -all -inline -line {^violation type} [exec cat $build/reports/5_eco_drc.rpt]]]

set file $build/reports/6_final.txt
file copy -force $build/reports/5_eco.txt $file
set handle [open $file a]
puts $handle [format "%-30s %10d" "router violations" $drc]
puts $handle [format "%-30s %10.0f um" "wire length" $length]
close $handle
foreach corner [list $setup_corner $hold_corner] {
    foreach {side check} {max setup min hold} {
        set handle [open $file a]
        puts $handle "\nWorst $check slack at $corner by path group"
        close $handle
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 >> $file
    }
}
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
puts [exec cat $file]
