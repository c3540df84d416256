# ============================================================================
# setup.tcl  Settings of the rtx_partition level
# ============================================================================

set design     rtx_partition
set flow_root  [file dirname [file dirname [file normalize [info script]]]]
set repo_root  [file dirname $flow_root]
set build_root [file join $repo_root build]
if { [info exists ::env(BUILD_DIR)] } {
  set build_root [file normalize $::env(BUILD_DIR)]
}
set build_dir  [file join $build_root $design]

foreach library {kit stage report} {
  source [file join $flow_root lib $library.tcl]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set macros     {RM_IHPSG13_1P_2048x64_c2_bm_bist}
set extra_lefs {}
set extra_libs {}
set corner     slow
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
}

set sdc_func   [file join $flow_root constraints ${design}_func.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core area is (macros + growth x cells) / utilization, at the outline's
# aspect ratio. Growth covers the clock tree, repair and hold cells.
set utilization   0.52
set growth        1.20
set aspect        [expr {1600.0 / 1740.0}]
set die_margin_sites 16
set die_margin_rows  2
set macro_halo    20.0
set macro_gap     40.0
set pin_layer_h   Metal3
set pin_layer_v   Metal4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers Metal2-TopMetal1
set top_layer     TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
