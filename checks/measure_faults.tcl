# ============================================================================
# measure_faults.tcl -- faulty database copies that measure.py must reject
# ============================================================================

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set fault $::env(MEASURE_FAULT)

switch -- $fault {
    slvt {
        # Every second LVT logic cell becomes its SLVT twin
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL" && [incr index] % 2} {
                $inst swapMaster $twin
            }
        }
    }
    ungated {
        # Both windows hang straight on the clock port net
        set clock [[$block findBTerm core_clk] getNet]
        foreach inst [$block getInsts] {
            if {![string match u_window* [$inst getName]]} continue
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL"} continue
            $pin disconnect
            $pin connect $clock
        }
    }
    no_flops {
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(MEASURE_FAULTY)
