# ASAP7 kit settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Timing views by corner, LVT, RVT and SLVT
foreach corner {SS TT FF} {
    set corner_libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}
set slow_libs $corner_libs(SS)

# Memory macros, typical views only
set macro_names {fakeregfile_128x64 fakeram_256x64}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set layer_map_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set empty_layouts {fakeram.* fakeregfile.*}

# Fill cells, which carry only the rails, one set for each threshold
# voltage, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach suffix {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix }

# Cells kept out of the netlist
# Fractional drives and the dedicated hold buffers (*xp*) leave the kit's
# usable set at its next release, so they are barred from the start. Flops
# without a scan twin (Q-output, asynchronous set or reset), latches and the
# scan flops themselves are barred too: every flop is mapped to DFFHQN and
# later swapped for SDFH. ICG cells are only instantiated by hand.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN*
    DHLx* DLLx*
    SDF* ICG*
}

# Scan cells
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Vt classes by cell name suffix
set vt_suffixes {_ASAP7_75t_L LVT _ASAP7_75t_R RVT _ASAP7_75t_SL SLVT}
