# ============================================================================
# final.tcl  Partition fill, layout stream and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib final.tcl]
source [file join $flow_root lib antenna.tcl]

open_stage eco
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set lefs [list $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set gds_files $kit_gds_files
foreach macro $macros {
  lappend lefs $kit_root/sg13g2_sram/lef/$macro.lef
  lappend gds_files [kit_macro_gds $macro]
}
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
# A diode behind each input port, for the wires that the top routes to it
# (flow/lib/antenna.tcl)
add_input_port_diodes
repair_macro_inputs
repair_routed_antennas 3
# Gates within 10% of a cumulative rule get a diode (flow/lib/antenna.tcl),
# and the kit's rule is checked again on what was routed; a second pass
# serves the pins whose first diode joined their wire too high.
if { [repair_antennas_near_rule $strict_antenna_scale near] > 0 } {
  repair_routed_antennas 2 near_round
}
if { [repair_antennas_near_rule $strict_antenna_scale near_again] > 0 } {
  repair_routed_antennas 2 near_again_round
}
report_antennas_near_rule $strict_antenna_scale near_left
report_macro_inputs
finish_level $gds_files $lefs

report_extracted final
check_antennas -report_file [file join [stage_dir final] antenna.rpt]
save_layout_image [file join [stage_dir final] layout.png]
