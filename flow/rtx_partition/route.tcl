# ============================================================================
# route.tcl  Partition global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros
read_db [file join $build_dir cts $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set test_ports [get_ports {scan_en test_mode}]
set dir [stage_dir route]
source [file join $flow_root lib pre_route.tcl]
repair_before_routing 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Crowding Metal2 slows the detailed router most, so Metal2 and Metal3 keep
# a large share of their tracks free.
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -congestion_iterations 100 -congestion_report_file $dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
unset_case_analysis $test_ports
# Extraction after routing gave the SRAMs' data outputs 90 fF against
# their 64 fF limit, so slew and load are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas -report_file $dir/antenna_global.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $dir/drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt

save_stage route
save_layout_image [file join $dir layout.png]
