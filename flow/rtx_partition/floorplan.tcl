# ============================================================================
# floorplan.tcl  Partition outline, store macros, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_netlist [file join $build_dir synth $design.v]
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------
remove_buffers

# Scan flops go in before the grid is built, since scan_replace fails once
# the power grid exists. Chains are stitched after placement.
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------
set site_width  0.48
set row_height  3.78

set stores {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match RM_IHPSG13_1P_2048x64* [[$inst getMaster] getName]] } {
    lappend stores [list [$inst getName] $inst]
  }
}
set stores       [lmap entry [lsort -index 0 $stores] {lindex $entry 1}]
set store_width  [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getHeight]]

set cell_area   [std_cell_area]
set store_area  [macro_area]
set area        [expr {($store_area + $growth * $cell_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]

# Where the two stores need more width, the core widens and keeps its area.
set row_width [expr {2 * $store_width + $macro_gap + 2 * $macro_halo}]
if { $row_width > $core_width } {
  set core_width  [expr {$site_width * ceil($row_width / $site_width)}]
  set core_height [expr {$row_height * round($area / $core_width / $row_height)}]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $store_area $core_width $core_height]

set margin_x   [expr {$die_margin_sites * $site_width}]
set margin_y   [expr {$die_margin_rows * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Store macros side by side on the north edge
# ----------------------------------------------------------------------------
# Unflipped, so that every signal pin faces south onto the logic. The bottom
# edge is put on a row boundary, and the small term keeps floor() from losing
# a whole row to rounding.
set row_llx  [expr {$margin_x + ($core_width - 2 * $store_width - $macro_gap) / 2}]
set store_y  [expr {$margin_y + $row_height * \
  floor(($core_height - $store_height) / $row_height + 1e-6)}]

foreach inst $stores index {0 1} {
  set x [expr {$site_width * round(($row_llx + $index * ($store_width + $macro_gap)) / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $store_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins on the south edge
# ----------------------------------------------------------------------------
# West to east in the order of the top's data flow: words from the
# demultiplexer, registers, clock and test, interleaver port, RRC words.
proc south_span { from to } {
  set width [expr {$::die_width - 2 * $::margin_x}]
  return [format "bottom:%.2f-%.2f" \
    [expr {$::margin_x + $from * $width}] [expr {$::margin_x + $to * $width}]]
}

set pin_groups {
  {0.02 0.30} {ptm_*}
  {0.30 0.58} {cfg_* stat_*}
  {0.58 0.64} {clk_port rst_port_n scan_en test_mode scan_in* scan_out*}
  {0.64 0.78} {il_*}
  {0.78 0.98} {rrc_*}
}
foreach {span patterns} $pin_groups {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  set_io_pin_constraint -region [south_span {*}$span] -pin_names $names
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2.0

save_stage floorplan
report_stage floorplan
