# ============================================================================
# floorplan.tcl  Top outline, partitions, banks, pins and scan flops
# ============================================================================

set placed_partition 1
source [file join [file dirname [info script]] setup.tcl]

open_netlist [file join $build_dir synth $design.v]
read_constraints $sdc_func

proc masters_like { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc port_driver { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------
# The forwarded clocks leave through the RTL's own buffers, which stay. They
# are released afterwards, since global_connect skips untouchable cells.
set clock_buffers [get_cells [lmap port {ptm_clk lane_clk} {[port_driver $port] getName}]]
set_dont_touch $clock_buffers
remove_buffers
unset_dont_touch $clock_buffers

set_dft_config -max_chains 17 -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------
set site_width  0.48
set row_height  3.78
set partitions  [masters_like rtx_partition]
set banks       [masters_like RM_IHPSG13_1P_512x64*]

set part_width  [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width  [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]

set cell_area   [std_cell_area]
set block_area  [macro_area]
set area        [expr {($block_area + $growth * $cell_area) / $utilization}]
set core_width  [expr {sqrt($area / $aspect)}]

# The row of partitions sets the least width, and the outline stays 2:1.
set row_width   [expr {[llength $partitions] * $part_width + ([llength $partitions] - 1) * $channel}]
set core_width  [expr {max($core_width, $row_width)}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]

puts [format "floorplan: cells %.0f um2, blocks %.0f um2, core %.2f x %.2f um" \
  $cell_area $block_area $core_width $core_height]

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

proc snap { value pitch } {
  return [expr {$pitch * round($value / $pitch)}]
}

# ----------------------------------------------------------------------------
# Partitions in a row along the north edge
# ----------------------------------------------------------------------------
# West to east by name, so that partition p sits above the lines it serves.
# Each is put flush with the north edge of the core, unflipped, with its pins
# facing the top's logic to the south.
set row_x0  [expr {$margin_x + ($core_width - $row_width) / 2}]
# The small term keeps floor() from losing a whole row to rounding.
set part_y  [expr {$margin_y + $row_height * floor(($core_height - $part_height) / $row_height + 1e-6)}]
foreach inst $partitions index {0 1 2 3} {
  set x [snap [expr {$row_x0 + $index * ($part_width + $channel)}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Banks in two rows of four, centred in the south half
# ----------------------------------------------------------------------------
# Banks 0 to 3 form the north row, unflipped, and banks 4 to 7 the south row,
# mirrored, so every bank's pins face the channel between the rows where the
# scheduler and the bank ports are placed.
set bank_row   [expr {4 * $bank_width + 3 * $bank_gap}]
set block_h    [expr {2 * $bank_height + $bank_channel}]
set bank_x0    [expr {$margin_x + ($core_width - $bank_row) / 2}]
set south_y    [snap [expr {$margin_y + $core_height / 4 - $block_h / 2}] $row_height]
set north_y    [snap [expr {$south_y + $bank_height + $bank_channel}] $row_height]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [snap [expr {$bank_x0 + $column * ($bank_width + $bank_gap)}] $site_width]
  if { $index < 4 } {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------
# West: PTM-TC words and ready bits with ptm_clk in their middle. East: lanes
# and RRC words with lane_clk. South: the APB port and the clock entry at the
# southwest corner, then resets, scan and test.
proc edge_span { side from to } {
  if { $side in {left right} } {
    set length [expr {$::die_height - 2 * $::margin_y}]
    set origin $::margin_y
  } else {
    set length [expr {$::die_width - 2 * $::margin_x}]
    set origin $::margin_x
  }
  return [format "%s:%.2f-%.2f" $side \
    [expr {$origin + $from * $length}] [expr {$origin + $to * $length}]]
}

set pin_groups {
  left   {0.05 0.50} {ptm_*}
  right  {0.05 0.55} {lane_* rrc_*}
  bottom {0.01 0.12} {clk_il pclk rst_n presetn}
  bottom {0.12 0.35} {apb_*}
  bottom {0.35 0.60} {scan_* test_mode}
}
foreach {side span patterns} $pin_groups {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  set_io_pin_constraint -region [edge_span $side {*}$span] -pin_names $names
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2.0

save_stage floorplan
report_stage floorplan
