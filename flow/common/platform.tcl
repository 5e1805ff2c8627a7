# ==============================================================================
# platform.tcl : ASAP7 paths, libraries and cell choices
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Runs go side by side, so each one keeps to its own share of the cores
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_names   {fakeram_256x64 fakeram_256x128}
set sram_lefs    [lmap name $sram_names { file join $platform_dir lef $name.lef }]
set tracks_tcl   $platform_dir/openRoad/make_tracks.tcl
set rc_tcl       $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules
set place_site   asap7sc7p5t

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Corner names follow the Liberty files, as sign-off reads them
set corners      {ss ff}
set corner_tag   [dict create ss SS tt TT ff FF]
set vt_tags      {RVT LVT SLVT}

proc liberty_files {corner} {
  global lib_dir corner_tag vt_tags
  set tag   [dict get $corner_tag $corner]
  set files {}
  foreach vt $vt_tags {
    foreach group {SIMPLE INVBUF AO OA} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# The SRAMs have a typical view only, used at every corner
proc sram_liberty_files {} {
  global lib_dir sram_names
  lmap name $sram_names { file join $lib_dir $name.lib }
}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# Every flop must have a scan twin (DFFHQNx* to SDFHx*), so the Q-output,
# falling-edge and latch cells are barred. The asynchronous flop stays for the
# reset synchronizers, which are never scanned. Fractional drives are barred
# to ease congestion.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFLQN*_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDF*_ASAP7*
}

set tap_cell     TAPCELL_ASAP7_75t_R
set driver_cell  BUFx2_ASAP7_75t_R
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}

# Flop swap for scan: plain flop size to its scan twin
set scan_twins [dict create \
  DFFHQNx1 SDFHx1 \
  DFFHQNx2 SDFHx2 \
  DFFHQNx3 SDFHx3]
