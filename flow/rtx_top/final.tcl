# ============================================================================
# final.tcl  Top fill, layout stream and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib final.tcl]

open_stage trim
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
lappend lefs {*}$extra_lefs
lappend gds_files [file join $build_root rtx_partition final rtx_partition.gds]
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
# Run 014 left two nets over the rule after one round: later rounds get the
# diodes that the first one could not place. Run 017 went 138 -> 4 -> 1 nets
# in three rounds and left one clock leaf net at a ratio of 204 against 200
# after the third round's diode; rounds stop as soon as none is left.
repair_routed_antennas 5
finish_level $gds_files $lefs

# extract_parasitics does not hand its figures to the timer, so the SPEF is
# read back before the report (run 013's partition report, without it, gave
# an SRAM input -0.406 ns of hold slack where its SPEF gives +0.393 ns).
# The capacitance is scaled as sign-off scales it at this corner (the
# extraction rules are nominal; 1.12 at the slow corner, 0.88 at the fast).
array set cap_scale {slow 1.12 fast 0.88 typ 1.0}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
adjust_rc -cc_factor $cap_scale($corner) -gndc_factor $cap_scale($corner)
write_spef [file join [stage_dir final] $design.$corner.spef]
read_spef [file join [stage_dir final] $design.$corner.spef]
report_stage final
check_antennas -report_file [file join [stage_dir final] antenna.rpt]
save_layout_image [file join [stage_dir final] layout.png] 2600
