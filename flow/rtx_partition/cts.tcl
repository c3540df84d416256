# ============================================================================
# cts.tcl  Partition clock tree, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros
read_db [file join $build_dir place $design.odb]
set_kit_rc
read_constraints $sdc_func
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------
# The stitcher joins each chain's last flop straight to its scan_out port,
# so the flop also drives the pin load. Each such port gets a buffer.
set block [ord::get_db_block]
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if { ![string match scan_out* $port] } {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
      && [llength [$net getITerms]] == 1 } {
    continue
  }
  set index [string map {scan_out "" "\[" "" "\]" ""} $port]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks.
# With the largest buffer everywhere and repeaters every 100 um the tree took
# 87,000 um2, so the leaves get sg13g2_buf_4 and repeaters stand 200 um apart.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join [stage_dir cts] clock_skew.rpt]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Shift paths share the flops with functional ones, so scan_en and test_mode
# stay free for the repair and both modes' paths get hold buffers.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

set_case_analysis 0 $test_ports
estimate_parasitics -placement
save_stage cts
report_stage cts
save_layout_image [file join [stage_dir cts] layout.png]
