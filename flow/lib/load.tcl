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

# The flow times the functional SDC with scan_en left free, as sign-off's
# shift mode leaves it, so that the enable's paths into the SE pins of the
# scan flops and clock gates get their hold repair. Sign-off's functional
# mode holds scan_en at 0.
proc read_constraints {} {
    global root
    read_checked_sdc $root/constraints/fal.func.sdc
    unset_case_analysis [get_ports scan_en]

    # The free enable carries a delay for each clock. The crossed pairs keep
    # the shift SDC's bound of one shift period and have no hold check.
    set shift_period 10000
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

    # Sign-off times the enable at the shift period of 10 ns, where its setup
    # paths have nanoseconds to spare, so here setup gets ten cycles of its
    # clock and repair spends nothing on them. The hold check stays on the
    # launching edge with the functional -min delays of 0, which are those of
    # shift, so hold is judged as sign-off judges it.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
