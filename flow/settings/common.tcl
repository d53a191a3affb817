# ============================================================================
# common.tcl
# Design, kit, cells and constraints read by every stage
# ============================================================================

# ============================================================================
# Design and platform
# ============================================================================

set design_name   ape
set project_root  [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/ape"}]
set thread_count  8

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names   {fakeram_256x128 fakeregfile_64x64}
set macro_lefs    [lmap macro $macro_names { file join $lef_dir $macro.lef }]
set macro_libs    [lmap macro $macro_names { file join $lib_dir $macro.lib }]

set site_name     asap7sc7p5t
set tracks_tcl    $platform_dir/openRoad/make_tracks.tcl
set rc_tcl        $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

# Standard-cell Liberty by corner, LVT ahead of SLVT. The typical-only macro
# views are added to every corner by the loader.
set cell_groups   {AO INVBUF OA SIMPLE SEQ}
set corners       {SS FF TT}
set slow_corner   SS
set fast_corner   FF
set vt_flavours   {LVT SLVT}
foreach corner $corners {
    set files {}
    foreach vt $vt_flavours {
        foreach group $cell_groups {
            lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        }
    }
    dict set liberty_files $corner $files
}

# ============================================================================
# Cells
# ============================================================================

# Weak, latch, asynchronous and scan cells stay out of mapping and repair.
# DFFHQx4 has no scan twin, and scan flops come in only through the scan step.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*
    SDF*  ICG*  DHL*  DLL*
    DFFHQx4*  DFFLQ*  DFFASRHQN*
}

set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell  {TIELOx1_ASAP7_75t_L L}
set tap_cell      TAPCELL_ASAP7_75t_L
set fill_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Constraints and routing layers
# ============================================================================

set flow_sdc      $project_root/constraints/ape_flow.sdc
set clock_period  938.0

# Signals stay on M7 and below, since M8 and M9 carry power only. M1 holds
# cell pins.
set signal_layers M2-M7
set clock_layers  M4-M7

# Nets of more pins than this are not counted by the mirroring pass of the
# placement and tree stages.
set mirror_max_pins 100
