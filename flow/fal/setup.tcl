# ============================================================================
# setup.tcl -- libraries, corners and cell plan of fal
# ============================================================================

set design       fal
set root         [file normalize [file join [file dirname [info script]] .. ..]]
set build        [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/fal"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Corners
# ============================================================================

# Name, Liberty tag, voltage, temperature. SS is the setup corner and the
# one synthesis maps to, FF the hold corner, TT the power corner.
set corners {
    ss  SS  0.63  100
    ff  FF  0.77  25
    tt  TT  0.70  25
}
set setup_corner ss
set hold_corner  ff

# ============================================================================
# Threshold plan
# ============================================================================

# LVT is the default flavour and the first one read, so flops, clock gates
# and ties come from it. SLVT is kept for critical paths (at most 35% of
# cells) and RVT for leakage recovery. Both stay barred until timing repair
# after the clock tree, where their share is counted.
set vt_default  L
set vt_flavours {L SL R}
set vt_barred   {SL R}

# ============================================================================
# Liberty
# ============================================================================

# The SIMPLE RVT FF group has two releases in the platform: the dates pick
# exactly one file per group.
set lib_groups {
    AO      211120  .lib.gz
    INVBUF  220122  .lib.gz
    OA      211120  .lib.gz
    SIMPLE  211120  .lib.gz
    SEQ     220123  .lib
}

proc liberty_files {tag vt} {
    global lib_dir lib_groups
    set files {}
    foreach {group date suffix} $lib_groups {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}${suffix}
    }
    return $files
}

# The SRAMs have one typical view, used at every corner
set macro_masters {fakeram_256x64 fakeram7_128x64}
set macro_libs    [lmap name $macro_masters {string cat $lib_dir/$name.lib}]

# ============================================================================
# LEF
# ============================================================================

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $vt_flavours {string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap name $macro_masters {string cat $lef_dir/$name.lef}]

# ============================================================================
# Cells
# ============================================================================

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_$vt_default
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set clock_gate  ICGx1_ASAP7_75t_L
set plain_flop  DFFHQNx1_ASAP7_75t_L
set scan_flop   SDFHx1_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_R

# Fractional drives stay barred as in the platform, because they crowd the
# pins. Flops other than DFFHQNx1 have no scan twin with the same pins (the
# x4 drive has Q) or a reset, latches serve nothing here, and clock gates
# are placed by synthesis from enables only.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFHQNx2_*
    DFFHQNx3_*
    DFFLQ*
    DFFASRHQNx1_*
    DHL*
    DLL*
    SDF*
    ICG*
}

# ============================================================================
# Placement
# ============================================================================

# After pass 0 of the router these cells carried 1.8 to 3.8 markers each in
# the window select logic, against 0.2 to 0.8 for the simpler cells there
# (runs/12). Their many or wide M1 pins crowd M2, so each keeps one free
# site on either side.
set padded_cells {OA33x2 OA222x2 OA22x2 AO221x1 ICGx1 BUFx12 BUFx16f}

# ============================================================================
# Routing
# ============================================================================

# Signals and clocks stay on M2 to M7, within the M1 to M7 that the
# specification allows them. M8 and M9 carry only the supply straps.
set signal_layers {M2 M7}
set supply_layers {M8 M9}
