# ASAP7 kit as the flow uses it, read by Yosys and OpenROAD alike

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavors
# LVT comes first, so flops, tie cells and clock buffers are LVT. SLVT is kept for the paths that need it.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Macros
set macro_masters {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}

# Liberty by corner
# The macros have only a typical view, which stands in at every corner with a 10% derate in the SDC.
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
    set libs {}
    foreach flavor $vt_flavors {
        set vt [dict get $vt_names $flavor]
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    dict set cell_libs $corner $libs
}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 is the only flop with a Q output and has no scan twin, so the flops map to DFFHQN and become SDFH later.
# The kit's FF view of the RVT XOR and XNOR cells has arcs that their SS view lacks, so the fast corner
# can't time them. Their LVT and SLVT twins serve instead.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
# Fill comes in every flavor, since the filler placement matches each gap to its neighbours' implant.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
