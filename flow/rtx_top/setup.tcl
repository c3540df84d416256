# ============================================================================
# setup.tcl  Settings of the rtx_top level
# ============================================================================

set design     rtx_top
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
# The partition is read as its placed abstract and its timing model of the
# same corner.
set corner     slow
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
}
set partition_views [file join $build_root rtx_partition views]
set macros     {RM_IHPSG13_1P_512x64_c2_bm_bist}
set extra_lefs [list [file join $partition_views rtx_partition.lef]]
# The floorplan and placement time the partition by its placed model, and
# every later stage by the model of its built tree.
set partition_model [file join $partition_views cts rtx_partition_$corner.lib]
if { [info exists ::placed_partition] } {
  set partition_model [file join $partition_views placed rtx_partition_$corner.lib]
}
set extra_libs [list $partition_model]

set sdc_func   [file join $flow_root constraints ${design}_func.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core area is (partitions + banks + growth x cells) / utilization on a 2:1
# outline, widened where the row of partitions needs more. The outline is
# sized at 49% against the target of 50%: run 014's final layout measured
# 50.3% when sized at 50%, since its tap, antenna, tree and two corners'
# hold cells came to more than the growth allowance.
set utilization   0.49
set growth        1.20
set aspect        0.5
set die_margin_sites 16
set die_margin_rows  2
set channel       20.0
set bank_gap      40.0
set bank_channel  240.0
set macro_halo    20.0
set region_density 0.55
set pin_layer_h   Metal3
set pin_layer_v   Metal4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers Metal2-TopMetal2
set top_layer     TopMetal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
