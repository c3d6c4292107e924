# ============================================================================
# load.tcl -- libraries, databases and constraints for every stage
# ============================================================================

# Liberty of every flavour at the setup and hold corners, SRAMs included.
# Barred flavours are read too, because the port driver is an RVT cell.
proc read_libraries {} {
    global corners setup_corner hold_corner vt_flavours macro_libs

    set timed {}
    foreach {name tag voltage temperature} $corners {
        if {$name in [list $setup_corner $hold_corner]} {
            lappend timed $name $tag
        }
    }
    define_corners {*}[dict keys $timed]
    dict for {name tag} $timed {
        foreach vt $vt_flavours {
            foreach file [liberty_files $tag $vt] {
                read_liberty -corner $name $file
            }
        }
        foreach file $macro_libs {
            read_liberty -corner $name $file
        }
    }
}

# Cells that repair may not pick, barred flavours included
proc bar_cells {} {
    global dont_use vt_barred
    set patterns $dont_use
    foreach vt $vt_barred {
        lappend patterns *_ASAP7_75t_$vt
    }
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# Design of an earlier stage, with everything a timing stage needs. Wire
# parasitics follow the platform's correlation.
proc load_stage {database} {
    global platform_dir
    read_libraries
    read_db $database
    bar_cells
    source $platform_dir/setRC.tcl
    read_constraints
    pad_cells
}

# Every placement of a stage keeps the same free sites
proc pad_cells {} {
    global padded_cells vt_flavours
    set masters {}
    foreach cell $padded_cells {
        foreach vt $vt_flavours {
            if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] ne "NULL"} {
                lappend masters ${cell}_ASAP7_75t_$vt
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
}

# The flow times the functional SDC with scan_en left free, so that the
# shift paths into SI get their hold repair in the same runs. Sign-off holds
# scan_en by case analysis in each mode.
proc read_constraints {} {
    global root
    read_checked_sdc $root/constraints/fal.func.sdc
    unset_case_analysis [get_ports scan_en]

    # The free enable carries a delay for each clock. Each one is meant only
    # for the registers of its own clock, so the crossed pairs are false.
    set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

    # The enable switches at the shift rate, and sign-off times it only in
    # shift mode at 10 ns, so here it gets ten core cycles
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
