# ============================================================================
# kit.tcl  IHP SG13G2 views, tracks and wire models
# ============================================================================

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Liberty suffix of the cells and of the SRAMs at each corner
array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_kit_lefs { macros {extra_lefs {}} } {
  read_lef $::kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::kit_root/sg13g2_sram/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------
proc read_kit_libs { corner macros {extra_libs {}} } {
  read_liberty $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach macro $macros {
    read_liberty $::kit_root/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# The cells sit on a 0.48 x 0.42 grid, so the thin layers get that pitch in
# both directions rather than the technology LEF's single pitch.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
}

# ----------------------------------------------------------------------------
# Wire parasitics for estimation
# ----------------------------------------------------------------------------
# The installed flow's layer values are correlated with its extraction rules,
# which sign-off also uses, so they are read from there at run time.
proc set_kit_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# Clock gates come from the RTL only, and the delay cells are kept for hold
# repair after the clock tree.
set dont_use {
  sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# ----------------------------------------------------------------------------
# Several corners in one session
# ----------------------------------------------------------------------------
# Only for repair without generated clocks. Hold repair at a level with a
# divided clock runs with the fast corner alone.
proc read_kit_corners { corners macros {extra_lib_pattern ""} } {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner \
      $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner \
        $::kit_root/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
    }
    if { $extra_lib_pattern ne "" } {
      read_liberty -corner $corner [format $extra_lib_pattern $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set kit_rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
set kit_gds_files [list $::kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
proc kit_macro_gds { macro } {
  return $::kit_root/sg13g2_sram/gds/$macro.gds
}

# ----------------------------------------------------------------------------
# Cells for the last stages
# ----------------------------------------------------------------------------
set hold_cells    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set antenna_cell  sg13g2_antennanp
set fill_cells    {sg13g2_fill_1 sg13g2_fill_2}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
