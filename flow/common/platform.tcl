# ============================================================================
# platform.tcl : ASAP7 kit files, corners and macros by path
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Threshold flavours and corners
# ============================================================================

# Flavours in the order the libraries are read. LVT comes first so that
# clock buffers and flops default to it.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {LVT L RVT R SLVT SL}

set corner_names {slow typical fast}
set corner_kit   {slow SS typical TT fast FF}

proc corner_lib_files {corner} {
    set kit [dict get $::corner_kit $corner]
    set files {}
    foreach vt $::vt_flavours {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    }
    return $files
}

# ============================================================================
# Macros
# ============================================================================

set macro_names {fakeram_256x128 fakeram_256x64}

# The SRAM views are typical only, so every corner reads the same file.
set macro_lib_files {}
set macro_lef_files {}
foreach macro $macro_names {
    lappend macro_lib_files $lib_dir/$macro.lib
    lappend macro_lef_files $lef_dir/$macro.lef
}

# ============================================================================
# Physical views
# ============================================================================

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    set tag [dict get $vt_tags $vt]
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set site_name    asap7sc7p5t
set tracks_tcl   $platform_dir/openRoad/make_tracks.tcl
set layer_rc_tcl $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt

set cell_gds_files {}
foreach vt $vt_flavours {
    set tag [dict get $vt_tags $vt]
    lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# ============================================================================
# Cell choices
# ============================================================================

# Flops without a scan twin are barred, so that every register maps to
# DFFHQN and the scan swap can turn it into SDFH. DFFASRHQN stays free for
# the reset synchronizers, the only registers with an asynchronous clear,
# which are not scanned. ICG cells are barred from inference only; the
# wrapper's instances stay.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
}

set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set hold_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
# Fill of every flavour, since the filler must match the implant of the
# cells beside it.
set fill_cells {}
foreach vt $vt_flavours {
    set tag [dict get $vt_tags $vt]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
