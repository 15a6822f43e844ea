# ASAP7 kit files

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set kit(platform) $platform

# technology and cells
set kit(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set kit(vts) {L R SL}
set kit(cell_lefs) {}
foreach vt $kit(vts) {
    lappend kit(cell_lefs) $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit(site) asap7sc7p5t
set kit(tap_cell) TAPCELL_ASAP7_75t_R
set kit(tie_low) {TIELOx1_ASAP7_75t_R L}
set kit(tie_high) {TIEHIx1_ASAP7_75t_R H}
set kit(fill_cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set kit(rc_script) $platform/setRC.tcl
set kit(tracks) $platform/openRoad/make_tracks.tcl
set kit(rcx_rules) $platform/rcx_patterns.rules

# macros
set kit(macros) {fakeram_256x128 fakeram7_64x256}
set kit(macro_lefs) {}
foreach macro $kit(macros) {
    lappend kit(macro_lefs) $platform/lef/$macro.lef
}

# liberty by corner
# Flavour names in the files are LVT, RVT and SLVT; the cell names end in _L, _R and _SL.
set flavours {L LVT R RVT SL SLVT}
foreach {corner tag} {slow SS typical TT fast FF} {
    set files {}
    foreach vt $kit(vts) {
        set flavour [dict get $flavours $vt]
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    set kit(libs,$corner) $files
}

# The SRAM views are typical only, so every corner reads the same file. They come last
# because the first Liberty file sets the time unit (ps) and these are in ns.
set kit(macro_libs) {}
foreach macro $kit(macros) {
    lappend kit(macro_libs) $platform/lib/NLDM/$macro.lib
}

# cells kept out of synthesis and repair
# Plain flip-flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop), latches and the
# scan flops themselves are barred, so that every register maps to DFFHQN or DFFLQN and can be
# swapped for SDFH or SDFL after the floorplan. The fractional-drive cells are barred as in the
# platform, because their pins crowd the M1 tracks.
set kit(dont_use_synthesis) {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDFH* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set kit(dont_use_layout) {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# scan twins: plain flop master prefix and the scan flop that replaces it
set kit(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
