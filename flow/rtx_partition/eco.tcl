# ============================================================================
# eco.tcl  Partition repairs on the routed database, extracted parasitics
# ============================================================================

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]

read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros
read_db [file join $build_dir route $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# The partition has no divided clock, so both corners are loaded at once.
run_eco {slow fast} 0.05
save_stage eco
report_eco {slow fast}
save_layout_image [file join [stage_dir eco] layout.png]
